Release sign-off, make signoff M4 and the release runs
======================================================

M4 is one ``make signoff`` from a clean worktree of commit 6817cd1, with an
empty build folder, ``THREADS=8`` for the top's layout and
``LANE_THREADS=4`` for the lane's. It ended with 15 steps passed and none
failed in 2 hours 20 minutes. It rebuilt the lane and the top from the
checkout to GDS, and both layouts came out identical to R8 and T16 (same
DEF checksums as M2), so its figures are those of M2 to the last digit.
The lane's sign-off S10 ran beside the top's layout, the top's sign-off U7
beside the project's checks, and the target measurements and flat timing
F5 ran last.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - lane layout, views and abstract check
     - pass
     - 67 s
   * - top layout
     - pass
     - 484 s
   * - lane sign-off S10, ``--record``
     - SIGNOFF PASS, 27 passed
     - 1,499 s
   * - scan shift of both levels, four-state reset check, exception
       coverage, the lane's equivalence proof, views and their checks,
       protocol models
     - pass
     - 435 s in all
   * - top sign-off U7, ``--record``
     - SIGNOFF PASS, 29 passed
     - 6,547 s
   * - targets, flat timing F5, flat clock figures
     - pass
     - 117 s

Lane, S10
---------

.. code-block:: text

   slack       0.060972 ns (at least 0), rd_req_ready to clockgate$_1/ENA
   slack       hold/func/FF 0.004467 ns (at least 0), ring_in[10] to u_lane_regs.u_ring_stop.ring_out[10]$_SDFF_PP0_/D
   ir          drop/VDD 0.30843 % (at most 0.5), 2.16 mV at u_grant_queue.u_queue.u_ram
   size        14178 cells (at most 43500), buffers and ties aside; 29000 planned
   mutants     90 % (at least 85), 27 of 30 caught; control 90 %, 18 of 20
   coverage    lines 100 %, 570 of 570; branches 99.569 %, 231 of 232
   SIGNOFF PASS rlc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The lane's survivors are 4, 22 and 24 of the full draw and 96 and 100 of
the control draw, as in M3 and S9.

Top, U7
-------

.. code-block:: text

   slack       setup/func/SS 0.009686 ns (at least 0), grant2_valid to u_grant_in.g_port[2].claims[5]$_SDFF_PP0_/D
   slack       hold/func/FF 0.00559 ns (at least 0), u_bank_arb.g_bank[5].u_bank.held[91]$_DFFE_PP_/QN to u_bank_arb.g_bank[4].u_bank.held[9]$_DFFE_PP_/SI
   ir          drop/VDD 1.7096 % (at most 2.5), 12 mV at clkbuf_4_8__f_htree_spine_clk
   ir          drop/VSS 1.5483 % (at most 2.5), 10.8 mV at u_lane3
   size        59049 cells (at most 1.62e+05), buffers and ties aside; 108000 planned
   mutants     86.667 % (at least 85), 26 of 30 caught; control 100 %, 20 of 20
   coverage    lines 99.599 %, 1989 of 1997; branches 99.121 %, 789 of 796
   drc         ran 258 rules on 146 of the die's 729 windows
   SIGNOFF PASS rlc_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's survivors are 14, 17, 23 and 28, as in M3. The draw and its
verdicts repeated those of M3, so the latency bound of bench ef4eebb is
what took the top from 25 to 26 of 30 between U6 and U7. The top's power
is 143.5 mW at TT in the workload, each lane counted with its own run's
16.67 mW.

Project checks and flat timing
------------------------------

Every project check passed. The target measurements judged the IR drop per
rail (lane 0.308% on each rail, top 1.710% on VDD and 1.548% on VSS).
Flat timing F5 read the sign-off parasitics of both levels and met every
mode and corner: setup +12.8 ps (func, SS, from ``grant2_valid``), hold
+3.6 ps (FF, from the input ``sdu_tdata[106]`` into the spine), worst hold
through a lane pin +11.7 ps (``scan_in[9]`` into lane 3), tap spread
7.0 ps at SS and 8.5 ps at FF, insertion 397.7 ps, skew 59.8 ps. The
excerpt in ``flat_timing.txt`` was written again from F5's reports at
3d3dbcd, whose excerpt script also prints each run's worst paths.

G5 is ``make flat-port-groups`` on F5's inputs, the worst slack through
each lane port group. It fills the budget table of the integration notes.
The worst setup across a lane boundary is +91.5 ps (``pdu_``, lane 0) and
the worst hold +11.7 ps (``scan_``, lane 3).

Release runs
------------

The release runs apply the release bars, under which an open item fails,
and compare their figures with the record that M4 wrote. They ran in M4's
worktree, moved to 3d3dbcd, on M4's layouts and sign-off inputs, one after
the other.

- S11, ``signoff run signoff/rlc_lane.toml --release -j 4``: SIGNOFF PASS,
  28 checks passed, the record check among them (27 of 27 figures as
  recorded). 32 minutes.
- U8, ``signoff run signoff/rlc_array.toml --release -j 4``: SIGNOFF PASS,
  30 checks passed, the record check among them (27 of 27 figures as
  recorded). Its mutant draw and survivors repeated U7's. 76 minutes.

.. code-block:: text

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS rlc_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 is commit e9da252, which records these runs. Its
design, bench, constraints, flow and sign-off configuration are those of
6817cd1 and 3d3dbcd.

What M4 did not run
-------------------

- ``make signoff`` runs no release bars. The release runs above did.
- The sign-off's DRC ran on 146 of the top's 729 windows, its own draw.
- The hand-off views were built and checked (``make views-check``), but
  ``make views`` writes them under ``build/`` and nothing of them is
  committed.
