Lane, scan flops off the supplies
=================================

We ran an IR estimate on the placed lane of P3 (``analyze_power_grid``
with the sources on every M5 strap, 0.63 V, input activity 0.2) to judge
the 5.4 um strap pitch against the lane's 0.5% limit. It reported:

::

   [WARNING PSM-9092] 5749 instances have power and draw no current from VDD:
   they are unplaced, or their supply pin isn't connected to the net that
   feeds it. The first is u_aligner.beat_data$_SDFF_PP0_.
   Percentage drop  : 0.31 %

Cause
-----

The scan swap rebuilds every flop as a new SDFH instance, and it ran
after the grid script's ``global_connect``. All 5,749 flops of P1 to P3
therefore had VDD and VSS on no net. ``check_power_grid`` passed, because
it checks that the supply shapes are joined, not that every cell pin is
on a supply net.

Fix
---

The swap now runs before the grid, so the global connections reach the
new flops, and the placement stage fails if any supply pin is on no net
(``flow/rlc_lane/place.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Flops on no supply net
     - Power in the estimate, mW
     - VDD drop
     - VSS drop
   * - P3
     - 5,749
     - 12.7
     - 0.31%
     - 0.33%
   * - P4
     - 0
     - 17.2
     - 0.31%
     - 0.33%

Setup slack in P4 was +119.2 ps against +110.5 ps in P3, which is within
the spread between placements.

Not checked
-----------

The drop is an estimate with ideal sources on every strap and a uniform
activity, before the clock tree and routing. The sign-off drop, fed from
the top's grid, has not been run.
