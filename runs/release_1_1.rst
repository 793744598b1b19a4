Release 1.1 sign-off: make signoff M6, M7 and the runs after them
=================================================================

M7 (below) is the ``make signoff`` run of release 1.1. M6 and the runs
between M6 and M7 are kept here as they ran.

M6 is one ``make signoff`` from a clean worktree of commit 218e010 inside
the project's parent folder, with an empty build folder, ``THREADS=8`` and
``SIGNOFF_THREADS=4``. It rebuilt the lane to R8, applied the lane's ECO
stage, and signed the final lane off (S13). The top's layout and sign-off
(U12) did not rebuild release 1.0's top, and U12 failed on setup slack.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - lane layout (R8 and the ECO stage), views and abstract check
     - pass
     - 142 s
   * - top layout
     - pass, but not T16 (see below)
     - 736 s
   * - lane sign-off S13, ``--record``
     - SIGNOFF PASS, 27 passed, lock among them
     - 3,647 s
   * - scan shift of both levels, four-state reset check, exception
       coverage, both equivalence proofs of the top, the lane's, views and
       their checks, protocol models
     - pass
     - 424 s in all
   * - top sign-off U12, ``--record``
     - SIGNOFF FAIL on slack only, 28 passed
     - 7,843 s
   * - targets, flat timing, flat clock figures
     - pass, on U12's layout
     - 88 s

Lane, S13
---------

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

The PDU_COUNT fix changed the lane's RTL, so the draw changed too. Its
survivors are the same five changes as release 1.0's: 4, 22 and 24 of the
full draw, and 97 and 101 of the control draw, which are 1.0's 96 and
100. The stall fix moved ``stall_other_lane`` from 0.26 to 0.301 beat a
cycle. Commit ac2f590 records S13's figures.

Top, U12, and its cause
-----------------------

.. code-block:: text

   slack       setup/func/SS -0.041685 ns (at least 0), u_resv_arbiter.loop_entry[0][9]$_DFF_P_/QN to u_abt.load_state[0]$_SDFFE_PP0P_/D; 118 of 27395 endpoints miss, by 1.096 ns in all
   slack       hold/func/FF 0.002572 ns (at least 0), sdu_tdata[57] to u_ingress.pin_beat[57]$_DFFE_PP_/D
   mutants     all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   mutants     control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   SIGNOFF FAIL rlc_array (not signed off): 28 passed; failed: slack

The top's stages 1 to 10 are meant to read the views of the lane as it was
routed before its ECO, kept in ``build/lane_flow/layout_views``. The top's
make include picks them only if that folder exists when make starts, and
``make signoff`` never built it, so the stages read the final lane's views.
Synthesis then gave another netlist (``layout_synth/rlc_array.v`` differed
from M5's), ``10_eco.def`` was not T16's, and the loader fix's ECO on that
layout added 393 cells where T18 has 276 and missed setup by 41.7 ps on the
loader's path.

Two fixes followed. ``make signoff`` now builds ``lane-layout-views`` with
the lane's views (812811c), and the top's synthesis stops with a message
if the lane is routed and those views are missing (e5bc986). The stop was
seen on M6's worktree before the views were built. Redoing the top's
layout in the same worktree then synthesized M5's netlist, and
``10_eco.def`` and ``11_fix.def`` came out with the checksums of T16 and
T18 (``bf8ddf4c...`` and ``0a760bb1...``; 276 cells added, 154 removed,
801 nets rerouted, no router violation). That redo also showed that
``top-route`` left the GDS of the earlier layout in place, because the
final DEF's rule had no recipe and make kept its old date; the rule has
one now (b4f6dc8), and the GDS was merged again.

On the redone layout (commit b4f6dc8):

- U13, ``signoff run signoff/rlc_array.toml --only slack,electrical``:
  both passed, setup +10.719 ps (SS), hold +5.59 ps (FF), as U9.
- ``make top-routed-equivalence``: equivalent; ``make scan-top``: 16
  chains shift; ``make exceptions``: passed.

The top's draw changed with the loader fix. It catches 27 of 30 over all
modules and 20 of 20 in control logic. The survivors are 15 (reset of the
configuration block's request synchronizer in the spine lost, new in this
draw), 16 (release 1.0's 17, answered by the ``stage_buf_top17`` proof)
and 28 (the same change as 1.0's 28, caught by the directed run outside
the bench).

Lane release run, S14
---------------------

S14 is ``signoff run signoff/rlc_lane.toml --release -j 6`` in M6's
worktree, on S13's layout and build, started at commit ac2f590 (the worktree
moved to b4f6dc8 while it ran, which changes only the top's make include).
It gave SIGNOFF PASS with 28 checks passed in 37 minutes, the record
check among them (27 of 27 figures within 2% of S13's), and repeated S13's
slack, IR, mutant and coverage figures::

   slack       setup/func/SS 0.060972 ns (at least 0), rd_req_ready to clockgate$_1/ENA
   slack       hold/func/FF 0.004463 ns (at least 0), ring_in[10] to u_lane_regs.u_ring_stop.ring_out[10]$_SDFF_PP0_/D
   mutants     all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS rlc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top sign-off U14
----------------

U14 is the top's whole sign-off with ``--record`` on the redone T18, in
M6's worktree at b4f6dc8, ``-j 4``, run after S14.
U14 passed lock, design, placement, structure, grid, lvs and crossings
and was then stopped, 29 minutes in, because the configuration handshake
fix (``runs/cfg_fix_eco.rst``) replaced T18 with T19. Its figures were not
recorded.

T19
---

T19 is the top's fix stage rebuilt from T16 with the loader fix and the
configuration handshake fix, in a worktree of 3a109e1 with a copy of M6's
build. On it:

- U15, ``signoff run signoff/rlc_array.toml --only slack,electrical -j 3``:
  both passed, setup +10.787 ps (SS), hold +5.59 ps (FF).
- U16, ``--only ir,equiv,rtl -j 3``: passed, IR 1.71% on VDD and 1.56%
  on VSS; the RTL check left 16 compare points to random cycles.
- ``make top-routed-equivalence``: equivalent to the RTL of 3a109e1.
  ``make scan-top``: 16 chains shift. ``make reset-x``: pass.

The whole top sign-off on T19 ran next, in M7.

Local CI run
------------

``.ci/run`` from a clean clone of 6ecb1ec with an empty HOME ran 14 steps
to a pass and failed 3 (``top_early`` and both top equivalence steps) in
36 minutes: the stop added to the top's synthesis for a routed lane
without layout views also stopped CI, which routes the lane for its
equivalence proof. The stop now guards only the layout synthesis
(d211524), and the three steps passed when run again in the same clone
with that change. The survivor proofs, with the top 28 and top 15 runs,
took 2,116 s, the longest step. The top's function checks caught 28 of 30
mutants and 20 of 20 in control logic.

make signoff M7
---------------

M7 is one ``make signoff`` from a clean worktree of commit e4f95e4 inside
the project's parent folder, with an empty build folder, ``THREADS=8``,
``SIGNOFF_THREADS=4`` and ``SIGNOFF_TOP_THREADS=4``. All 17 steps passed
in 2 hours 44 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - lane layout (R8 and the ECO stage)
     - pass
     - 114 s
   * - lane views, layout views and abstract check
     - pass
     - 46 s
   * - top layout (stages 1 to 10, the fix stage)
     - pass; ``10_eco.def`` has T16's checksum (``bf8ddf4c...``) and
       ``11_fix.def`` T19's (``4f848c02...``); the fix stage logged
       410 cells added, 156 removed, 1,133 nets rerouted, no router
       violation
     - 708 s
   * - lane sign-off S15, ``--record``
     - SIGNOFF PASS, 27 passed, lock among them
     - 3,390 s
   * - scan shift of both levels, four-state reset check, exception
       coverage, the lane's equivalence proof, both equivalence proofs of
       the top, views and their checks, protocol models
     - pass
     - 451 s in all
   * - top sign-off U17, ``--record``
     - SIGNOFF PASS, 29 passed, lock among them
     - 6,141 s
   * - targets, flat timing F8, flat clock figures
     - pass
     - 73 s

The lane's routed DEF before its ECO stage (``61e46639...``) and its
final DEF (``63582d50...``) are those of M6 and of the ECO stage's own
build.

Lane, S15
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

S15 wrote the lane's figures of S13 unchanged to ``runs/signoff.csv``.

Top, U17
~~~~~~~~

.. code-block:: text

   slack       setup/func/SS 0.010787 ns (at least 0), grant2_valid to u_grant_in.g_port[2].claims[5]$_SDFF_PP0_/D
   slack       output_setup/func/SS 0.080014 ns (at least 0), rst_n to grant1_ready
   slack       hold/func/FF 0.00559 ns (at least 0), u_bank_arb.g_bank[5].u_bank.held[91]$_DFFE_PP_/QN to u_bank_arb.g_bank[4].u_bank.held[9]$_DFFE_PP_/SI
   slack       output_hold/func/FF 0.047601 ns (at least 0), u_grant_in.g_port[3].ready_q$_SDFF_PP0_/QN to grant3_ready
   ir          drop/VDD 1.7104 % (at most 2.5), 12 mV at clkbuf_4_8__f_htree_spine_clk (75.06, 242.19)
   ir          drop/VSS 1.5583 % (at most 2.5), 10.9 mV at u_lane3 (235.2, 69.936)
   size        cells 58731 cells (at most 1.62e+05), buffers and ties aside; 108000 planned
   mutants     all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   mutants     control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   coverage    lines 99.699 % (at least 90), 1987 of 1993 covered
   coverage    branches 99.246 % (at least 90), 790 of 796 covered
   drc         deck ran 258 rules
   SIGNOFF PASS rlc_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Against release 1.0's U7, ``runs/signoff.csv`` (commit d96cab3) changes
setup slack from 9.686 to 10.787 ps, power from 143.52 to 145.03 mW, cell
area from 11,431.1 to 11,454.2 um2, wire length from 999,684 to 1,009,130
um and ``synth_cells`` from 60,232 to 59,594 (the fixed RTL), and the
stall figures from 0.811 and 0.26 to 0.815 and 0.301 beat a cycle (the
bench's stall fix). Hold slack, die and core area and the timed and
excepted endpoints are unchanged. The draw's survivors are top 15 (the
staging buffer's read-data hold, answered by the ``stage_buf_top17``
proof) and top 28 (caught by the directed run outside the bench).

Targets and flat timing F8
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make targets`` passed every target on T19: top utilization 53.6%
(11,454.2 um2 over 21,362.6), top SLVT share 10.19%, top hold buffers
4.16% of cell area, channels 1.09 to 1.11 um and 9.74 um, levels IR drop
2.02% on VDD and 1.87% on VSS; the lane's figures are S13's. Flat timing
F8 (``runs/flat_timing.txt``, inputs fingerprinted with each SPEF's date
line left out) gives +12.7 ps setup (func, SS) and +4.3 ps hold (FF, input
``sdu_tdata[106]``), against F5's +12.8 and +3.6 ps; the flat clock
figures are F5's: tap spread 7.0 ps, insertion 397.7 ps, skew 59.8 ps at
SS, and 8.5, 232.5 and 31.2 ps at FF. Commit d96cab3 records S15's and
U17's figures and F8's excerpt.

Top release run, U18
--------------------

U18 is ``signoff run signoff/rlc_array.toml --release -j 4`` in M7's
worktree moved to commit d96cab3 (which records M7's figures and changes
nothing else), on U17's layout and build, with its own output folder. It
gave SIGNOFF PASS with 30 checks passed in 91 minutes: the record check
(27 of 27 figures equal to those recorded), the levels check (the lane's
S15 report says PASS) and the goals (mixed-workload rate 0.93, grant
latency 15 cycles, die area 72,173 um2) among them. It repeated U17's
figures::

   slack       setup/func/SS 0.010787 ns (at least 0), grant2_valid to u_grant_in.g_port[2].claims[5]$_SDFF_PP0_/D
   slack       hold/func/FF 0.00559 ns (at least 0), u_bank_arb.g_bank[5].u_bank.held[91]$_DFFE_PP_/QN to u_bank_arb.g_bank[4].u_bank.held[9]$_DFFE_PP_/SI
   ir          drop/VDD 1.7104 % (at most 2.5), 12 mV at clkbuf_4_8__f_htree_spine_clk (75.06, 242.19)
   mutants     all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   mutants     control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS rlc_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Lane release run, S16
---------------------

S16 is ``signoff run signoff/rlc_lane.toml --release -j 8`` in the same
worktree at d96cab3, on S15's layout and build, after U18, with its own
output folder. It gave SIGNOFF PASS with 28 checks passed in 26 minutes,
the record check among them (27 of 27 figures equal to those recorded),
and repeated S15's figures::

   slack       setup/func/SS 0.060972 ns (at least 0), rd_req_ready to clockgate$_1/ENA
   slack       hold/func/FF 0.004463 ns (at least 0), ring_in[10] to u_lane_regs.u_ring_stop.ring_out[10]$_SDFF_PP0_/D
   mutants     all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS rlc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Release 1.1 is commit ea68d96, which records M7, U18 and S16. The sweep W4 of
the same bench and RTL (``runs/README.rst``) passed 768 of 768 runs.

Local CI run of the release
---------------------------

``.ci/run`` from a clean clone of 92eed88 (release 1.1 with its name in
the README) and an empty HOME passed all 17 steps in about 24 minutes;
the survivor proofs took 1,327 s, the longest step. The top's function
checks and the lane's passed.
