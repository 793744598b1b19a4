Release 1.2 (commit 55739d7): three spine faults, a new top layout and make signoff M8
======================================================================================

Directed runs at the array's ports on the RTL of 91bbfa9 (release 1.1)
broke the interface note in three cases, all in the spine. Each cause was
mended in 7ab186c, each has a run in the bench that fails on the RTL of
91bbfa9 and passes on the mend, and the mends reach the top by a new
layout run, since two of them add registers that the fix stage's cone
patch cannot carry. The lane's layout is not touched.

Faults and mends
----------------

- Configure against a first beat. A configure's lookup found its bearer
  idle in the cycle in which ingress took the SDU's first beat (``abt``,
  ``hit_idle``). The SDU was credited with the old header size (58 + 5
  bytes) and cut with the new one (H = 6), so its last byte stayed queued
  and every later range of the bearer was a byte off. The lookup now
  counts a first beat that waits in ingress for the entry as a use of it,
  so the configure is refused. The other configure check, the fill
  engine's for a bearer out of the table, was read and has no such gap:
  no SDU can open while its bearer is out of the table, and an SDU's fill
  for that bearer is taken only after the configure's row write.
- Fill-engine starvation. The engine served the segmenter, the arbiter,
  ingress and commands in a fixed order with no bound. Grants that kept
  missing the bearer table raised the arbiter's request in every free
  cycle, so an SDU's first beat and a command could wait thousands of
  cycles, and a grant accepted 64 cycles after an SDU's tlast came out
  empty. The arbiter's, ingress's and the command's fills now take turns
  behind the segmenter's (a two-bit pointer to the last one served), so
  a waiting fill waits at most two other jobs besides the segmenter's.
  Once its entry is installed, a first beat waits at most for the end of
  one more job, since the engine is idle for a cycle after each.
- Ring reset against a running command. A ring reset cleared the request
  and the acknowledge synchronizer while the ``clk`` side still ran a
  command, so STATUS showed not busy, and the old command's acknowledge
  answered the next command, which never ran. STATUS busy now also holds
  a registered copy of the ``clk`` side's running-or-acknowledging state,
  synchronized by two ``ring_clk`` flops that reset to busy.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run, entry
     - RTL of 91bbfa9 (fault patch)
     - Mended RTL (7ab186c)
   * - ``conf_first_beat``, on ``segment``
     - ``races_hit_idle_first_beat``: caught at 4 of 4 seeds, offset 4
       (bearer 109) done with a 63-byte subPDU, as in the report
     - seeds 1 to 8 pass; offsets 0 to 7 refused, the rest done
   * - ``fill_turns``, on ``stall``
     - ``races_fill_fixed_priority``: caught at 4 of 4 seeds; beats waited
       841 to 1,997 cycles, 4 of 6 grants at tlast + 64 came out empty, a
       flush took 390 to 930 ring cycles
     - seeds 1 to 8 pass; longest beat wait 12 cycles, every grant at
       tlast + 64 carried its SDU, every command seen at the first STATUS
       poll (45 ring cycles)
   * - ``ring_reset_command``, on ``wrap+ring``
     - ``races_ring_reset_busy``: caught at 4 of 4 seeds (9 of 21 sweep
       cases, ring resets 0 to 40 cycles into the old read);
       ``races_fill_and_ring_reset`` (faults 2 and 3): caught at 2 of 2
       seeds, the fill-engine cases too
     - seeds 1 to 8 pass

The three patches together give 91bbfa9's spine exactly. The joined
entries ran in 4.1, 2.3 and 6.4 s at seed 1 (2.9, 2.0 and 5.1 s before),
well inside the 40-second budget. Every entry of the list passed at seeds
1 and 2 on the mended RTL with the new bench (24 of 24), and before the
new bench was joined (24 of 24, with the workload figure at 0.928 and
0.933 and the grant latency at 15). The fill-engine part of
``ring_reset_command`` catches the ring-reset fault only together with the
fill-engine fault, because with the mended engine the old command ends
before a new COMMAND can be written after the reset.

Before the new runs were joined, every entry of the list passed at seeds 1
and 2 on the mended RTL (W5). The 64-seed sweep W6 of 824b5bb then failed
one run of 768: ``stall+share_p1+fill_turns`` at seed 47 stopped on
"bearer 196: reservation history too open to follow" after every
``fill_turns`` check had passed. Bearer 196 is one of the 64 bearers whose
grants miss the table, and four ports' empty reservations of one bearer
can be served in any order, which the checker's history cannot follow.
The bench now takes those bearers out of the history while the misses
run, as ``share_p1`` does for its bearer (3fc5b75). Every beat is still
parsed, and with no SDU of these bearers a grant can only give its empty
beat. After the change the three joined entries passed at seeds 1 to 64
(192 of 192, W7), seed 47 included, and the fault runs of
``races_fill_fixed_priority`` and ``races_fill_and_ring_reset`` were
caught as before (4 of 4 and 2 of 2 seeds).

Top layout T20 and T21
----------------------

The mends of the fill engine and the ring registers add registers (the
fill engine's two-bit turn, the clk-side busy copy and its two ring-side
synchronizer stages), and the fix stage's cone patch matches sinks one to
one, so it cannot carry them. The top is laid out anew from the
checked-out RTL (2cabc73): stages 1 to 10 read the final lane's views, and
stage 10 gives the final layout. On 8 threads the whole top took about
12 minutes.

T20 met the sign-off's slack (+6.9 ps setup at SS, +5.7 ps hold at FF, U19)
but failed electrical in two ways.

- 25 SE pins were over the 0.32 ns slew limit at SS, up to 0.390 ns, all
  on net214: a BUFx2 that placement's timing repair had put on the scan
  enable, driving 24 loads over 170 um. The functional mode holds
  ``scan_en`` at 0 by case analysis, so the flow's timer gave its nets no
  slew and design repair never saw them. Global route's design repair now
  runs with that case lifted, and found exactly this one violation.
  Design repair's case-port option alone changed nothing.
- ``ring_rst_n`` met its synchronizer's reset pins and an inverter with no
  buffer. The final stage's port buffers now count the reset pin of a
  flop as logic (c2cdb82).

.. list-table::
   :header-rows: 1

   * - Figure
     - T20
     - T21
   * - Flow's final slack, func, SS setup / FF hold
     - +6.0 / +6.1 ps
     - +6.0 / +6.1 ps
   * - Sign-off slack, setup / hold
     - +6.9 / +5.7 ps (U19)
     - +6.9 / +5.8 ps (U20)
   * - Sign-off electrical
     - 10 of 13 items: 25 slew pins, ``ring_rst_n``
     - 13 of 13 items
   * - Global route overflow
     - 7 tracks on 7 gcell edges
     - 7 tracks on 7 gcell edges
   * - Router violations
     - 0
     - 0
   * - Cells (flow count)
     - 77,987
     - 77,968

On T21 the other static groups of the top's sign-off passed too (U21:
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
lvs, corners, parasitics, clocks, sdc, constrained, exceptions, power and
ir, with antenna not applicable). The RTL check left 8 of 39,633 compare
points to random cycles (``u_ingress.sdu_length[0]`` to ``[2]`` and 5
more), where T19 left 16. ``make top-routed-equivalence`` proved T20 equal
to the RTL, and its new bad input (the routed netlist with one gate of
``u_ingress.sdu_length[1]``'s cone changed) ended not equivalent. The
four-state reset check and the survivor proofs passed on the mended RTL.

make signoff M8
---------------

M8 is ``make signoff`` from a clean worktree of commit 3fc5b75 inside the
project's parent folder, with an empty build folder, ``THREADS=8``,
``SIGNOFF_THREADS=8`` (lane) and ``SIGNOFF_TOP_THREADS=4``. Two earlier
starts were stopped: at 565c559 the lane views step failed on
``lane-views-same-pins``, whose rule named the views folder before it was
set (de8223e), and at 824b5bb the run was stopped after the layouts when
W6 found the checker's seed-47 failure. Both had rebuilt the layouts to
the checksums below.

At 3fc5b75 the lane steps and the top's layout passed, and the lane was
signed off (S17). The two top equivalence steps failed at once because no
rule built the top's synthesized netlist any more (``build/top_flow/synth``,
which the fix stage used to pull in), and the protocol models because this
machine had no rumur. The top's sign-off would have read the same missing
netlist, so it was stopped. ``top-route`` now builds the netlist
(349d884), rumur was installed as ``.ci/run`` installs it, the worktree
was moved to 9337f93 (tool and make changes only), and the top's steps of
``scripts/signoff.sh`` were run there in the script's order, in the same
build folder.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - lane layout (R8 and the ECO stage), at 3fc5b75
     - pass; route ``61e46639...``, final ``63582d50...``
     - 89 s
   * - lane views, the released abstract, abstract check
     - pass
     - 28 s
   * - top layout T21, at 3fc5b75
     - pass; ``final/rlc_array.def`` ``59797472...``, as in main's build
     - 486 s
   * - lane sign-off S17, ``--record``, at 3fc5b75
     - SIGNOFF PASS, 27 passed, lock among them
     - 1,687 s
   * - top layout again (the synthesized netlist), at 9337f93
     - pass
     - 14 s
   * - scan shift of both levels, four-state reset check, exception
       coverage, the lane's equivalence proof, both equivalence proofs of
       the top, views and their checks, protocol models
     - pass
     - 332 s in all
   * - top sign-off U22, ``--record``
     - SIGNOFF PASS, 29 passed, lock among them
     - 5,905 s
   * - targets, flat timing F9, flat clock figures
     - pass
     - 92 s

Lane, S17
~~~~~~~~~

.. code-block:: text

   slack       setup/func/SS 0.060972 ns (at least 0), rd_req_ready to clockgate$_1/ENA
   slack       hold/func/FF 0.004463 ns (at least 0), ring_in[10] to u_lane_regs.u_ring_stop.ring_out[10]$_SDFF_PP0_/D
   ir          drop/VDD 0.30914 % (at most 0.5), 2.16 mV at u_grant_queue.u_queue.u_ram (53.377, 121.92)
   size        cells 14222 cells (at most 43500), buffers and ties aside; 29000 planned
   mutants     all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   mutants     control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   coverage    lines 100 % (at least 90), 565 of 565 covered
   coverage    branches 99.565 % (at least 90), 229 of 230 covered; not rtl/lib/reset_sync.sv:23 (cond_then)
   SIGNOFF PASS rlc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

S17 is the first lane sign-off on the top's bench entries. Its draw and
survivors are S15's (4, 22 and 24 of the full draw, 97 and 101 of the
control draw), and coverage is unchanged, so the nine runs that the lane
list lacked catch no mutant or line that the older list missed. Its
bench figures changed with the spine mends (mixed workload 0.930 to
0.933, ingress 0.725 to 0.732, small SDUs 0.719 to 0.711 at the sign-off's
seed), which ``--record`` wrote to ``runs/signoff.csv``.

Top, U22
~~~~~~~~

.. code-block:: text

   slack       setup/func/SS 0.006918 ns (at least 0), grant3_valid to u_grant_in.g_port[3].claims[5]$_SDFF_PP0_/D
   slack       output_setup/func/SS 0.083544 ns (at least 0), rst_n to grant2_ready
   slack       hold/func/FF 0.005782 ns (at least 0), u_grant_in.g_port[3].skid_data[1][7]$_DFFE_PP_/QN to u_grant_in.g_port[1].pin_data[31]$_DFFE_PP_/SI
   slack       output_hold/func/FF 0.0375 ns (at least 0), u_grant_in.g_port[2].ready_q$_SDFF_PP0_/QN to grant2_ready
   ir          drop/VDD 1.7649 % (at most 2.5), 12.4 mV at hold34928 (203.121, 264.33)
   ir          drop/VSS 1.6194 % (at most 2.5), 11.3 mV at clkbuf_3_5_0_htree_spine_clk (75.06, 115.02)
   size        cells 59229 cells (at most 1.62e+05), buffers and ties aside; 108000 planned
   mutants     all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   mutants     control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   coverage    lines 99.702 % (at least 90), 2007 of 2013 covered
   coverage    branches 99.265 % (at least 90), 810 of 816 covered
   drc         deck ran 258 rules
   SIGNOFF PASS rlc_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Against release 1.1's U17, ``runs/signoff.csv`` changes setup slack from
10.787 to 6.918 ps, hold slack from 5.59 to 5.782 ps, power from 145.03 to
145.00 mW, cell area from 11,454.2 to 11,360.3 um2, wire length from
1,009,130 to 950,962 um, ``synth_cells`` from 59,594 to 60,401 and the
bench figures of the sign-off's seed (mixed workload 0.930 to 0.933). Die
and core are unchanged. The draw's survivors are again top 15 (answered by
the ``stage_buf_top17`` proof) and top 28 (caught by the directed run
outside the bench). The lines left uncovered include ``abt.sv`` 765 and
766, a command with operation 0, which no run writes.

Targets and flat timing F9
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make targets`` passed every target on T21: top utilization 53.2%
(11,360.3 um2 over 21,362.6), top SLVT share 12.07%, top hold buffers
4.50% of cell area, channels 1.09 to 1.11 um and 9.74 um, levels IR drop
2.07% on VDD and 1.93% on VSS; the lane's figures are S17's. Flat timing
F9 (``runs/flat_timing.txt``) gives +11.7 ps setup (func, SS, the same
grant path as the top's sign-off) and +5.0 ps hold (FF, inside lane 0),
and the flat clock figures a tap spread of 11.5 ps, insertion of 382.0 ps
and a skew of 42.0 ps at SS, within 15, 595 and 100 ps.

What was not run
----------------

No ``--release`` run was made for 1.2. ``.ci/run`` from a clean clone of
0073b9f with an empty HOME passed 19 of 19 steps in 36 minutes, the bench
lists check and its bad input among them.
