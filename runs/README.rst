Runs
====

Each row is one run of a level to the stage named. Timing is at SS with
ideal clocks until a clock tree is built. Cell area and cells exclude the
SRAM macros, the lane boxes and the tap cells. Synthesis slack is the
unwired timing of the netlist, and its estimate of the layout is given in
brackets.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS, ps
     - TNS, ps
     - Hold WNS, ps
     - Overflow
     - DRC count
     - Cell area, um2
     - Cells
   * - S1
     - 013cd5a
     - lane
     - synthesis
     - -149.8 (-37)
     - -813
     - 
     - 
     - 
     - 2,592
     - 13,333
   * - P1
     - 013cd5a, local constraints
     - lane
     - detailed placement
     - +53.1
     - 0
     - -13.3
     - 0.099
     - 
     - 3,074
     - 13,837
   * - P2
     - 7384e00
     - lane
     - detailed placement
     - +30.8
     - 0
     - -13.4
     - 0.099
     - 
     - 3,076
     - 13,885
   * - S2
     - bf51831
     - lane
     - synthesis
     - (-36)
     - 
     - 
     - 
     - 
     - 2,622
     - 13,568
   * - P3
     - bf51831
     - lane
     - detailed placement
     - +110.5
     - 0
     - -10.7
     - 0.099
     - 
     - 3,105
     - 14,009
   * - P4
     - f58d883
     - lane
     - detailed placement
     - +119.2
     - 0
     - -10.5
     - 0.099
     - 
     - 3,107
     - 14,007
   * - P5
     - 3c84ae6
     - lane
     - detailed placement
     - +112.6
     - 0
     - -13.8
     - 0.099
     - 
     - 3,107
     - 14,007
   * - R1
     - before 91b8b29, RTL 3870da7
     - lane
     - detailed route, not closed
     - +28.6 (global route)
     - 0
     - +5.8 (global route)
     - 0
     - 4,087
     - 3,432
     - 
   * - R2
     - before 91b8b29, RTL 3870da7
     - lane
     - detailed route, not closed
     - +61.5 (global route)
     - 0
     - +6.2 (global route)
     - 0
     - 4,275
     - 3,444
     - 
   * - R3
     - 91b8b29, RTL 3870da7
     - lane
     - GDS
     - +45.8
     - 0
     - +3.8
     - 0
     - 1
     - 3,358
     - 16,611
   * - R4
     - 0ede0b5, RTL 3870da7
     - lane
     - GDS
     - +15.5
     - 0
     - +4.8
     - 0
     - 0
     - 3,396
     - 17,000
   * - R5
     - 0ede0b5, RTL 207e832
     - lane
     - GDS
     - +73.9
     - 0
     - +2.8
     - 0
     - 0
     - 3,605
     - 17,675
   * - R6
     - 0ede0b5, RTL 207e832
     - lane
     - GDS
     - +66.1
     - 0
     - +4.2
     - 0
     - 0
     - 3,639
     - 18,074
   * - R7
     - 6f3797a, RTL 207e832
     - lane
     - GDS, sign-off S4
     - +69.3 (sign-off +69.8)
     - 0
     - +4.5 (sign-off +4.3)
     - 0
     - 0
     - 3,638
     - 17,914
   * - T1
     - 00a6c86
     - spine
     - synthesis
     - (-142)
     - 
     - 
     - 
     - 
     - 7,746
     - 52,640

For the placement runs, overflow is the global placement's density
overflow. From R1 on it is the global route's overflow, the DRC count is
the detailed router's violations, timing is the router's on extracted
wires with propagated clocks at SS and FF (worst of both), and cells
exclude fill too. P1 used the
crossing bounds before they were committed and no driving cell on the
clock ports. P5 ran ``lane-place``, ``lane-check`` and ``lane-equivalence`` from
a clean clone of the repository, in 24 s, with the RTL of 80ccb14.

Records
-------

- ``lane_first_synthesis.rst``: counts of both levels, the lane's outline,
  the bank-grant path.
- ``lane_first_placement.rst``: P1 to P3, the checks and what they left
  out.
- ``lane_early_signoff.rst``: the early sign-off and the missing port
  budgets.
- ``lane_scan_supplies.rst``: scan flops left off the supply nets (P1 to
  P3), found by an IR estimate, fixed in P4.
- ``lane_ci_checks.rst``: the placement rules seen to fail on a bad input
  of each kind.
- ``lane_first_route.rst``: R1 to R5, the router violations at the grant
  queue and the hold buffer share.
- ``lane_first_signoff.rst``: the first whole sign-off runs of the routed
  lane, their failing items and what was done about them.
- ``lane_outline.rst``: O0 to O3, the lane at 54%, its abstract with every
  shape inside the outline, and the synchronizer scan rule.
- ``lane_throughput.rst``: the loss monitor, the lost cycles by cause and
  the two cuts of the grant latency.
- ``lane_equivalence.rst``: the equivalence proof of the placed lane.

Top runs
--------

Rows of the top through detailed placement, with the lanes as abstracts.
Figures are as in the table above; the record is
``top_first_placement.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS, ps
     - TNS, ps
     - Hold WNS, ps
     - Overflow
     - DRC count
     - Cell area, um2
     - Cells
   * - T2
     - before 3ad457a
     - top
     - detailed placement
     - -171.0
     - -8,048
     - -7.4
     - 0.100
     - 
     - 
     - 
   * - T3
     - 3ad457a, default price of speed
     - top
     - detailed placement
     - -41.8
     - -1,132
     - -7.3
     - 0.099
     - 
     - 
     - 
   * - T4
     - 3ad457a, one design repair
     - top
     - detailed placement
     - +6.3
     - 0
     - -1.3
     - 
     - 
     - 
     - 
   * - T5
     - 3ad457a
     - top
     - detailed placement
     - +10.3
     - 0
     - -1.7
     - 
     - 
     - 
     - 
   * - T6
     - 3c97213, RTL ef4883c
     - top
     - detailed placement
     - -16.1
     - -152
     - -0.2
     - 0.099
     - 
     - 12,462
     - 73,595
   * - T7
     - 9693f79, clean export
     - top
     - detailed placement
     - -2.9
     - -2.9
     - -0.4
     - 0.100
     - 
     - 12,361
     - 74,121
   * - T8
     - 6676836, clean export
     - top
     - detailed placement
     - -9.9
     - -28.8
     - -0.8
     - 0.099
     - 
     - 12,668
     - 74,816
   * - T9
     - 207e832, clean clone
     - top
     - detailed placement
     - +13.4
     - 0
     - -3.3
     - 0.099
     - 
     - 12,173
     - 72,753
   * - T10
     - 1cd4a6d
     - top
     - GDS
     - +14.8
     - 0
     - +2.0
     - 0
     - 0
     - 10,276
     - 72,509
   * - T11
     - 591430b
     - top
     - GDS
     - +18.9
     - 0
     - +5.4
     - 0
     - 0
     - 10,474
     - 71,007
   * - T12
     - 0e62a6c
     - top
     - GDS
     - +31.1
     - 0
     - +5.9
     - 0
     - 0
     - 10,234
     - 70,715
   * - T14
     - dc75a49
     - top
     - GDS
     - +40.0
     - 0
     - +0.4
     - 0
     - 0
     - 10,497
     - 72,427
   * - T15
     - 824bf08
     - top
     - GDS, ECO on T14
     - +27.9
     - 0
     - +6.4
     - 0
     - 0
     - 10,498
     - 72,431

T9 placed the top on the RTL with twelve job entries and the spine's size
and path fixes, with the lane placed and its views written in the same
clean clone (``make lane-place lane-views``, then ``make top-place``, 4
threads). The lane of that clone placed at +148.3 ps setup, -13.2 ps hold
(ideal clocks) and 59% utilization, 54.8 x 129.9 um. The spine's
synthesis in T9 gave 54,298 cells with the port buffers and 11,484
registers.

T10 to T12 routed the top to GDS with its H-tree (Top, first routes). T14
rebuilt it from synthesis on the parked-bearer RTL with the grid, lane edge
and port buffer changes of Top, layout fixes. T15 is T14 with the ECO
stage's four port buffers (``top_eco.rst``), and the final layout is T15's.
Their
slack is extracted, with hold at FF, their overflow is the global route's
over the real capacity, and their DRC count is the router's.

Sign-off and flat runs
----------------------

Sign-off figures are the command's own, setup at SS and hold at FF over
both modes. The records are ``top_signoff.rst`` and ``flat_timing.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Check
     - Setup, ps
     - Hold, ps
     - Verdict
   * - S6
     - 7b92473
     - lane R7
     - whole sign-off
     - +69.8
     - +4.3
     - OPEN: bench, coverage, mutants, gatesim (F8)
   * - U1
     - 7b92473
     - top T12
     - whole sign-off
     - +30.8
     - +6.3
     - FAIL: rows to remove from the pending list; open items in ``top_signoff.rst``
   * - U2
     - configuration after U1
     - top T12
     - structure and crossings only
     - 
     - 
     - structure passes, crossings open
   * - F2
     - aa0a26c
     - top T12 with four lanes R7
     - flat timing, own extraction of the top
     - +32.3
     - +4.3
     - every mode and corner met
   * - S7
     - a7e6192
     - lane R7
     - whole sign-off, with --record
     - +69.8
     - +4.3
     - PASS (bench, coverage, mutants and gatesim on the parked-bearer RTL)
   * - U3
     - dc75a49
     - top T14
     - routing, drc, electrical and slack only
     - +39.1
     - -2.7
     - FAIL: drc passes, hold misses at ``pdu2_ready``; routing and
       electrical open, see Top, layout fixes
   * - U4
     - f97d912
     - top T15
     - whole sign-off, with --record
     - +28.0
     - +6.4
     - OPEN: routing (55 M4 spacing faults against the lane abstract); 28 passed

Closure runs
------------

Layout runs at the 54% outlines. O0 to O3 are the lane's
(``lane_outline.rst``) and F1 to F7 the top's (``top_outline.rst``); R8 and
T16 are the final lane and top, built at the head of ``main`` on the RTL of
3c4b073 with 4 and 8 threads, and rebuilt identically by ``make signoff``
(M1). Figures are as in the first table; the top's overflow is the global
route's, in gcell edges over the adjusted capacity that still had free
tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS, ps
     - TNS, ps
     - Hold WNS, ps
     - Overflow
     - DRC count
     - Cell area, um2
     - Cells
   * - O2
     - e3a1018, RTL a7e6192
     - lane, 61.776 x 125.28 um
     - GDS
     - +58.3
     - 0
     - +4.0
     - 0
     - 0
     - 3,616
     - 
   * - F7
     - 00fb3fe, RTL b820c88
     - top, 269.19 um square
     - GDS
     - +23.1 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 9 edges
     - 0
     - 11,351
     - 
   * - R8
     - 5ba0b12, RTL 3c4b073
     - lane, 60.912 x 125.28 um
     - GDS
     - +60.5
     - 0
     - +5.0
     - 0
     - 0
     - 3,553
     - 17,455
   * - T16
     - 5ba0b12, RTL 3c4b073
     - top, 268.65 um square
     - GDS, ECO
     - +10.2
     - 0
     - +5.8
     - 5 edges
     - 0
     - 11,431
     - 79,607

Other runs of the closure, each with its record:

- E0 to E2 (``lane_equivalence.rst``): the placed lane's equivalence proof
  decides in 8 s once the reference's don't-care reads are taken as such,
  and fails on a netlist with one cell changed.
- X1 and X2 (``timing_exceptions.rst``): the endpoints that each timing
  exception covers; the top's reset exceptions went from 5,180 endpoints to
  9.
- H1 (``handoff_views.rst``): the hand-off views of both levels and their
  checks.
- The bench on RTL 3c4b073 (bench e32ee37): every entry passes at seeds 1
  to 16, 192 runs (``doc/verification.rst``). The flush deadlock and lane
  share work is in ``flush_and_share.rst``, the throughput work in
  ``lane_throughput.rst``.
- U5: the sign-off's timing checks on T15 rebuilt at a332ec7, before the
  closure changes: setup +28.0 ps, hold +6.4 ps, 13 exceptions covering
  10,624 of 53,950 endpoints, which X1 then traced.
- L1, L2 (lane O2) and V1 (top F7): partial sign-offs of the layout
  checks, in the records above. L3 and V2 repeated them on R8 and T16:
  every check run on R8 passed (IR 0.39% on VDD and 0.37% on VSS in O2's
  run, DRC on 36 sampled windows); on T16 every check passed but IR, which
  stopped on a bump feed point that the smaller die no longer had a strap
  under. The feed points were generated again from T16 (0e6ff80).

Closure sign-off runs
---------------------

As in the sign-off table above; the record is ``closure_signoff.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Check
     - Setup, ps
     - Hold, ps
     - Verdict
   * - M1
     - 5ba0b12
     - both, ``make signoff``
     - stopped after the lane's sign-off
     - +61.0
     - +4.5
     - lane FAIL on lock only (lane limits not copied); stopped
   * - S8
     - 69ab7f6
     - lane R8, in M2
     - whole sign-off, with --record
     - +61.0
     - +4.5
     - PASS
   * - U6
     - 5b94e50
     - top T16, in M2
     - whole sign-off, with --record
     - +9.7
     - +5.6
     - OPEN: mutants 83.3% (pending row); 28 passed
   * - F4
     - 5b94e50
     - top T16 with four lanes R8, in M2
     - flat timing, sign-off parasitics of both levels
     - +12.8
     - +3.6
     - every mode and corner met; tap spread 7.0 ps, skew 59.8 ps
   * - M3
     - b25c3d6 (working tree)
     - both
     - lock, design, bench, coverage and mutants
     - 
     - 
     - top mutants 86.7% and 100%, lane 90% and 90%; top FAIL only on the
       stale pending row, removed in 4ab3a94
   * - S9
     - 2d3edfe
     - lane R8
     - whole sign-off with --release, bench ef4eebb
     - +61.0
     - +4.5
     - PASS, 28 passed, record compared with S8
   * - CI
     - 4ab3a94
     - both
     - ``make test`` from a clean clone, empty HOME
     - 
     - 
     - 13 passed, 0 failed, 11.6 minutes

Release sign-off runs
---------------------

As in the sign-off table above; the record is ``release_signoff.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Check
     - Setup, ps
     - Hold, ps
     - Verdict
   * - M4
     - 6817cd1
     - both, ``make signoff`` from a clean worktree
     - layouts, both sign-offs with --record, project checks
     - 
     - 
     - 15 passed, 0 failed; R8 and T16 rebuilt with the same DEF checksums
   * - S10
     - 6817cd1
     - lane R8, in M4
     - whole sign-off, with --record
     - +61.0
     - +4.5
     - PASS, 27 passed
   * - U7
     - 6817cd1
     - top T16, in M4
     - whole sign-off, with --record
     - +9.7
     - +5.6
     - PASS, 29 passed; mutants 86.7% and 100%
   * - F5
     - 6817cd1
     - top T16 with four lanes R8, in M4
     - flat timing, sign-off parasitics of both levels
     - +12.8
     - +3.6
     - every mode and corner met; tap spread 7.0 ps, skew 59.8 ps
   * - G5
     - 6817cd1 (scripts), on F5's inputs
     - top T16 with four lanes R8
     - worst slack through each lane port group
     - +91.5
     - +11.7
     - every group met
   * - S11
     - 3d3dbcd
     - lane R8, M4's layout
     - whole sign-off with --release
     - +61.0
     - +4.5
     - PASS, 28 passed, record compared with M4's
   * - U8
     - 3d3dbcd
     - top T16, M4's layout
     - whole sign-off with --release
     - +9.7
     - +5.6
     - PASS, 30 passed, record compared with M4's
   * - W1
     - c14c2ae (script), bench ef4eebb, RTL 3c4b073
     - both, RTL
     - every bench entry at seeds 1 to 16 (``scripts/bench_sweep.sh``)
     - 
     - 
     - 192 of 192 passed; workload 0.917 to 0.939; bad input (watchdog) failed 12 of 12

Runs towards release 1.1
------------------------

Records: ``backpressure_miss.rst``, ``macro_models.rst``,
``stream_runs.rst``, ``share_runs.rst``, ``survivor_answers.rst``,
``top_rtl_equivalence.rst``, ``top_fix_eco.rst`` and ``release_1_1.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level, layout
     - Check
     - Setup, ps
     - Hold, ps
     - Verdict
   * - BM1 to BM5
     - bench b0ecc8e on RTL 1bdcaba, then 6c58ef9
     - RTL
     - replay and trace of the backpressure miss, ``padding_order``, its
       bad input
     - 
     - 
     - the checker's fault, fixed in 4207adb
   * - W2
     - 6c58ef9 (bench ef4eebb, RTL 3c4b073)
     - RTL
     - every bench entry at seeds 1 to 64
     - 
     - 
     - 765 of 768; ``stall`` failed at 41, 48 and 52 on its stimulus
   * - W3
     - b82299c (RTL 4923b93)
     - RTL
     - every bench entry at seeds 1 to 64, ``SWEEP_LONG=0``
     - 
     - 
     - 768 of 768 passed; workload 0.914 to 0.939
   * - Q1 to Q8
     - b52a951 (rules), 1.0 netlist
     - top, synthesized
     - equivalence with the RTL at outputs and macro pins
     - 
     - 
     - Q1 equivalent in 16 s; Q5 and Q6 (bad inputs) not equivalent
   * - T17
     - ee33750 (first version)
     - top, T16 with the loader fix
     - functional ECO stage
     - -362.6
     - +5.9
     - setup missed on the new cones
   * - T18
     - ee33750
     - top, T16 with the loader fix
     - functional ECO stage, router's timer
     - +10.2
     - +5.8
     - 276 cells added, 154 removed, 0 router violations
   * - U9, U10
     - 403d081
     - top T18, T16
     - sign-off slack and electrical
     - +10.7, +9.7
     - +5.6, +5.6
     - both pass
   * - U11
     - 403d081
     - top T18
     - sign-off IR and size
     - 
     - 
     - pass; 1.71% VDD, 1.55% VSS
   * - Q10 to Q14
     - 498a25f
     - top, routed
     - equivalence of the routed top with the RTL
     - 
     - 
     - Q12 (T18 against 4923b93) equivalent in 22 s; Q13 (T16, bad input)
       not equivalent
   * - S12
     - b82299c
     - lane R8 (build of an earlier session)
     - whole sign-off on the new bench and SRAM models, no record
     - +61.0
     - +4.5
     - FAIL on record only: ``stall_other_lane`` 0.301 against 0.26, moved by the stall fix
   * - M5
     - 89b9f4b
     - both, ``make signoff`` from a clean worktree
     - R8 and T16 rebuilt, top ECO T18, both sign-offs with --record, project checks
     - 
     - 
     - lane SIGNOFF PASS (26 checks, lock not applicable outside the project's folder); top: 23
       checks passed (equiv and rtl of the ECO'd T18 among them, gatesim 24 of 24), bench error on
       padding_order's FIGURE line (fixed in d95b384), and the run was stopped during mutants,
       with drc, antenna, frozen and record not reached
   * - Lane ECO
     - 6287d28 to 56f552c
     - lane, R8 with the PDU_COUNT fix
     - functional ECO stage, sign-off slack and electrical, IR, equivalence
     - +61.0
     - +4.5
     - 20 cells added, 9 removed, 0 router violations; final lane equivalent to the fixed RTL
       (``lane_fix_eco.rst``)
   * - P1
     - 9bec231 (RTL 6287d28), and RTL e9da252
     - top RTL, directed run
     - top 28: ``abt_park_top28``, ``abt_park_release`` and two bad inputs
     - 
     - 
     - reached and caught on both RTLs (bearer table's count check); bad inputs as required
       (``survivor_answers.rst``)
   * - P2
     - 8a8a2db
     - lane node, two clocks
     - top 14, value half by k-induction at 120 steps, on the release node with the mutant and on
       today's node, with bad inputs
     - 
     - 
     - both proved (98 s, 89 s); bad inputs fail at step 165
   * - M6
     - 218e010
     - both, ``make signoff`` from a clean worktree in the project's parent folder
     - R8 and the lane ECO, the top's stages and ECO, both sign-offs with --record, project checks
     - 
     - 
     - 16 of 17 steps passed; the top's stages read the final lane's views and did not give T16
       (flow fault, fixed in 812811c, e5bc986, b4f6dc8)
   * - S13
     - 218e010, in M6
     - lane, R8 with the PDU_COUNT fix's ECO
     - whole sign-off, --record
     - +61.0
     - +4.5
     - SIGNOFF PASS, 27 checks; record in ac2f590
   * - U12
     - 218e010, in M6
     - top, ECO on a layout that was not T16
     - whole sign-off, --record (not committed)
     - -41.7
     - +2.6
     - FAIL on slack only (118 endpoints, loader path); 28 checks passed
   * - U13
     - b4f6dc8, M6's worktree
     - top, stages redone: T16 and T18 to the checksum
     - slack and electrical only
     - +10.7
     - +5.6
     - both passed
   * - S14
     - ac2f590, M6's worktree
     - lane, as S13
     - release run
     - +61.0
     - +4.5
     - SIGNOFF PASS, 28 checks, record 27 of 27
   * - U14
     - b4f6dc8, M6's worktree
     - top, redone T18
     - whole sign-off, --record
     - 
     - 
     - stopped after 29 minutes (7 checks passed) when T19 replaced T18; nothing recorded
   * - T19
     - 3a109e1
     - top, fix stage from T16 with the loader and handshake fixes
     - route, fix stage
     - +1.7 (flow)
     - +5.9 (flow)
     - 410 cells added, 156 removed, 1,133 nets rerouted, 0 router violations; equivalent to the
       RTL (``cfg_fix_eco.rst``)
   * - U15
     - 3a109e1
     - top T19
     - slack and electrical only
     - +10.8
     - +5.6
     - both passed
   * - U16
     - 3a109e1
     - top T19
     - IR, equivalence and RTL checks only
     - 
     - 
     - passed; IR 1.71% VDD, 1.56% VSS; RTL check left 16 compare points to random cycles

   * - M7
     - e4f95e4
     - both, ``make signoff`` from a clean worktree in the project's parent folder
     - R8 and the lane ECO, T16 and the fix stage (T19), both sign-offs with --record, project
       checks
     - 
     - 
     - 17 of 17 steps passed; T16 and T19 to their DEF checksums; record in d96cab3
       (``release_1_1.rst``)
   * - S15
     - e4f95e4, in M7
     - lane, R8 with the PDU_COUNT fix's ECO
     - whole sign-off, --record
     - +61.0
     - +4.5
     - SIGNOFF PASS, 27 checks; figures as S13
   * - U17
     - e4f95e4, in M7
     - top T19
     - whole sign-off, --record
     - +10.8
     - +5.6
     - SIGNOFF PASS, 29 checks; IR 1.71% VDD, 1.56% VSS; mutants 28 of 30, 20 of 20
   * - F8
     - e4f95e4, in M7
     - flat, T19 with the final lanes
     - flat timing and flat clock figures
     - +12.7
     - +4.3
     - passed (``flat_timing.txt``); tap spread 7.0 ps, insertion 397.7 ps, skew 59.8 ps (SS)
   * - U18
     - d96cab3, M7's worktree
     - top, as U17
     - release run
     - +10.8
     - +5.6
     - SIGNOFF PASS, 30 checks, record 27 of 27, levels and goals passed
   * - W4
     - d96cab3 (RTL 0f72132)
     - RTL
     - every bench entry at seeds 1 to 64, ``SWEEP_LONG=0``; ``snwrap18`` at seeds 1 to 4
     - 
     - 
     - 768 of 768 passed, workload 0.914 to 0.939 (as W3); ``snwrap18`` 4 of 4 passed
   * - S16
     - d96cab3, M7's worktree
     - lane, as S15
     - release run
     - +61.0
     - +4.5
     - SIGNOFF PASS, 28 checks, record 27 of 27

Runs towards release 1.2
------------------------

Record: ``release_1_2.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level, layout
     - Check
     - Setup, ps
     - Hold, ps
     - Verdict
   * - W5
     - 7ab186c (the mends, release 1.1's bench)
     - RTL
     - every bench entry at seeds 1 and 2, ``SWEEP_LONG=0``
     - 
     - 
     - 24 of 24 passed; workload 0.928 and 0.933, grant latency 15
   * - T20
     - 7ab186c, layout flow of 2cabc73
     - top, new layout of the mended RTL
     - route, stage 10
     - +6.0 (flow)
     - +6.1 (flow)
     - 0 router violations; 7 gcell edges over capacity at global route
   * - U19
     - 7ab186c
     - top T20
     - slack and electrical only
     - +6.9
     - +5.7
     - electrical failed: 25 SE pins over the slew limit, ``ring_rst_n``
       without a buffer
   * - T21
     - c2cdb82
     - top, T20 redone from global route
     - route, stage 10
     - +6.0 (flow)
     - +6.1 (flow)
     - 0 router violations; DEF ``59797472...``
   * - U20
     - c2cdb82
     - top T21
     - slack and electrical only
     - +6.9
     - +5.8
     - both passed
   * - U21
     - c2cdb82, crossing entry of 565c559
     - top T21
     - static logic, layout and timing groups, power and IR
     - 
     - 
     - 18 groups passed, antenna not applicable; RTL check left 8 compare
       points to random cycles
   * - W6
     - 824b5bb
     - RTL
     - every bench entry at seeds 1 to 64, ``SWEEP_LONG=0``
     - 
     - 
     - 767 of 768; ``stall+share_p1+fill_turns`` failed at seed 47 on the
       checker's history limit (fixed in 3fc5b75)
   * - W7
     - 3fc5b75
     - RTL
     - the three entries with the race runs at seeds 1 to 64
     - 
     - 
     - 192 of 192 passed
   * - W8
     - 3fc5b75
     - RTL
     - every bench entry at seeds 1 to 64, ``SWEEP_LONG=0``; ``snwrap18`` at seeds 1 to 4
     - 
     - 
     - 768 of 768 passed, workload 0.912 to 0.935; ``snwrap18`` 4 of 4 passed
   * - M8
     - 3fc5b75, top steps again at 9337f93
     - both, ``make signoff`` from a clean worktree in the project's parent folder
     - R8 and the lane ECO, T21, both sign-offs with --record, project checks
     - 
     - 
     - every step passed, the top's after the synthesized top was built again
       (349d884); T21 and R8 to their DEF checksums
   * - S17
     - 3fc5b75, in M8
     - lane, R8 with the PDU_COUNT fix's ECO, top's bench entries
     - whole sign-off, --record
     - +61.0
     - +4.5
     - SIGNOFF PASS, 27 checks; mutants 27 of 30, 18 of 20 as S15
   * - U22
     - 9337f93, in M8
     - top T21
     - whole sign-off, --record
     - +6.9
     - +5.8
     - SIGNOFF PASS, 29 checks; IR 1.76% VDD, 1.62% VSS; mutants 28 of 30, 20 of 20
   * - F9
     - 9337f93, in M8
     - flat, T21 with the final lanes
     - flat timing and flat clock figures
     - +11.7
     - +5.0
     - passed (``flat_timing.txt``); tap spread 11.5 ps, insertion 382.0 ps, skew 42.0 ps (SS)

Runs towards release 1.3
------------------------

Record: ``release_1_3.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level, layout
     - Check
     - Setup, ps
     - Hold, ps
     - Verdict
   * - W9
     - 0818f92
     - RTL
     - every bench entry at seeds 1 and 2, ``SWEEP_LONG=0``
     - 
     - 
     - 24 of 24 passed
   * - T22
     - 0818f92, in M9
     - top, new layout of the RTL with the busy synchronizer behind its wrapper
     - route, stage 10
     - +14.7 (flow)
     - +6.7 (flow)
     - 0 router violations; 9 gcell edges over capacity at global route; DEF
       ``14e85051...``
   * - M9
     - 0818f92
     - both, ``make signoff`` in the project's build folder
     - the lane's steps found up to date, T22, both sign-offs with --record, project checks
     - 
     - 
     - 17 of 17 steps passed in 151 minutes
   * - S18
     - 0818f92, in M9
     - lane, R8 with the PDU_COUNT fix's ECO
     - whole sign-off, --record
     - +61.0
     - +4.5
     - SIGNOFF PASS, 27 checks; every figure as S17
   * - U23
     - 0818f92, in M9
     - top T22
     - whole sign-off, --record
     - +33.7
     - +5.4
     - SIGNOFF PASS, 29 checks; IR 1.73% VDD, 1.56% VSS; mutants 28 of 30, 20 of 20
   * - F10
     - 0818f92, in M9
     - flat, T22 with the final lanes
     - flat timing and flat clock figures
     - +46.3
     - +4.4
     - passed (``flat_timing.txt``); tap spread 10.6 ps, insertion 400.7 ps, skew 60.7 ps (SS)
   * - W10
     - 9eed15e (RTL and bench of 0818f92)
     - RTL
     - every bench entry at seeds 1 to 64, ``SWEEP_LONG=0``
     - 
     - 
     - 768 of 768 passed, workload 0.912 to 0.935, as W8
