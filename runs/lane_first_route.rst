Lane, first routes
==================

We took the placed lane through clock tree, global route, detailed route,
fill and GDS (``make lane-route``) seven times, R1 to R7, on 8 threads.
Each run built the clock tree from ``clk`` on LVT buffers with M5 wire
values, tapped the three SRAM clock pins off that tree afterwards, read the
SDC again with the tree built, and repaired setup and hold at SS and FF
together, after the tree and again on global routes. Timing below is the
router's own, on extracted wires, with propagated clocks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Change
     - Setup WNS, ps
     - Hold WNS, ps
     - Router violations
     - Hold buffers
   * - R1
     - 3870da7
     - first route, hold margins 10 ps after the tree and 3 ps on
       global routes
     - +28.6 (global route)
     - +5.8 (global route)
     - 4,087
     - 7.8%
   * - R2
     - 3870da7
     - grant queue 5.4 um below the north edge
     - +61.5 (global route)
     - +6.2 (global route)
     - 4,275
     - 8.4%
   * - R3
     - 3870da7
     - SRAMs on the 2.16 um grid, hold margin 5 ps after the tree
     - +45.8
     - +3.8
     - 1
     - 5.9%
   * - R4
     - 3870da7
     - port buffers, scan-out ties removed, staging SRAMs apart
     - +15.5
     - +4.8
     - 0
     - 5.5%
   * - R5
     - 207e832
     - as R4, on the RTL with twelve job entries
     - +73.9
     - +2.8
     - 0
     - 4.8%
   * - R6
     - 207e832
     - M5 strap pitch 2.7 um in place of 5.4
     - +66.1
     - +4.2
     - 0
     - 5.4%
   * - R7
     - 207e832
     - M5 strap pitch 1.35 um
     - +69.3
     - +4.5
     - 0
     - 5.4%

The hold buffer share is that of the cell area without macros, taps and
fill. The global route had no overflow left in any run.

Router violations at the grant queue
------------------------------------

In R1 the detailed router gave up after 13 rounds and 10.6 minutes with
4,087 violations, nearly all of them at the two west corners of the grant
queue (``fakeram7_64x28``)::

   Violations left: 1097 Short on M5, 940 Lef58EolKeepOut on M4,
     716 Lef58EolKeepOut on M5, 432 Cut Spacing on V4, 358 Short on M4, ...
   1943 at ( 36.84 123.19 ) - ( 37.40 124.22 ): more nets than tracks
   1314 at ( 36.85 129.41 ) - ( 37.50 129.83 ): more nets than tracks

We first took the queue to be short of room against the north edge and
moved it 5.4 um down (R2). The violations stayed at its corners (3,315 of
4,275 in one square micron), so room was not the cause. The SRAM pins lie
on every M4 track, 48 nm apart, and the queue had been placed at
y = 123.66 um, which is a multiple of the row height but not of the M4
pitch. Its pins then fell between tracks. The staging buffers at y = 0 and
21.6 um were on both grids and had no violation. Since R3 every SRAM is
placed at a multiple of 2.16 um, the least common multiple of the row
height (0.27 um) and the M4 pitch (0.048 um). The violations fell to one,
and the detailed route took under a minute.

The one violation left in R3 was M4 spacing between the wire to the lowest
pin of the upper staging buffer, 48 nm above its edge, and the lower
buffer, which abutted it. R4 leaves one grid step between the two.

Hold buffers
------------

After the tree the hold misses were mostly inputs with a minimum delay of
0 into flops whose clock arrives up to 40 ps after the mean, and flop to
flop paths across that spread at FF. A trial with the tree's skew bound at
20 ps in place of 40 made it worse (worst hold -81 ps against -51 ps), so
the bound stayed at 40 ps. With a hold margin of 10 ps after the tree, R2
reached 8.35% of the cell area in hold buffers, over the 8% limit, and
``lane-route`` failed on it. Since R3 the margin is 5 ps after the tree.
The repair on global routes keeps 3 ps, because its wires are close to the
final ones.

SRAM clocks
-----------

In R5 the three SRAM clock pins were tapped off the register tree 43.1,
44.2 and 41.7 ps ahead of the mean of their sixteen nearest registers, at
SS, from the upper tree net whose driver lies within 60 um and whose
arrival at the pin comes nearest 40 ps ahead.

Views and picture
-----------------

``lane-views`` wrote the LEF and the slow, fast and typical Liberty views
from R7's routed database on extracted wires, one corner a session, in 8 s.
``doc/img/rlc_lane_routed.png`` shows R7.

Not checked
-----------

- The equivalence of R7's placed netlist with the RTL (``lane-equivalence``).
  With the RTL of 207e832 it ended with no answer until both resets were
  named, and with them it was stopped after 18 minutes without a verdict.
  Sign-off's equiv and rtl checks passed on R5 to R7.

- The router's slack is not sign-off's. Sign-off figures are in
  ``lane_first_signoff.rst``.
- The strap pitch of R6 and R7 was set for the IR drop that sign-off
  measured (``lane_first_signoff.rst``). M5 carried 12.0% of the signal
  demand at global route in R7, against 12.5% in R1.
