Targets outside sign-off, first measurement
===========================================

The plan sets six targets that the sign-off command does not judge:
utilization, channel widths, SLVT share, hold-buffer area and the split of
the IR-drop budget between the levels, and the reset behaviour at the ports
is checked here too. ``flow/targets.py`` measures the first five on a
level's DEF and LEFs and on the sign-off run's IR results, and
``tb/reset_x_tb.sv`` checks the reset in four states. We ran both on the
routed lane R7 (``build/lane_flow/final/rlc_lane.def``, whose sign-off
output in ``build/signoff/rlc_lane_final`` holds a byte-identical copy of
that DEF) and on the top's placed DEF (``build/top_flow/6_detail_place.def``
of the placement after commit 9ed5fd8, sha256 15aba6f78c69). The top has no
final DEF and no sign-off run yet.

Measurements
------------

Tap, fill, filler and decap cells count neither as used area nor as cells
for the SLVT share. The plan gives the utilization target of 54% without a
tolerance, so the script fails it outside 49% to 59%. Hold buffers are the
cells whose names start with ``hold``, as the lane's hold-share report counts
them.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Lane, routed (R7)
     - Top, placed
   * - utilization
     - 54% +/- 5 points
     - 58.9%, pass
     - 37.7%, fail
   * - channel, lane to spine
     - at most 12 um
     - 
     - 1.08 um for each lane, pass
   * - channel, stacked lanes
     - at most 12 um
     - 
     - 11.88 um on both sides, pass
   * - SLVT share
     - at most 25%
     - 4.61%, pass
     - 8.59%, pass
   * - hold buffers
     - under 8% (lane), 10% (top)
     - 5.37%, pass
     - not judged before the clock tree
   * - IR drop, VDD plus VSS
     - 0.5% (lane), 2.5% (top), 3% together
     - 0.671%, fail
     - not measured

Some lines of ``make -f tools/targets.mk targets``::

    lane utilization: 58.9% (3638.3 um2 of cells over 6177.4 um2, the core 7118.2 um2 less 3 SRAMs with 1 um keep-outs; ...): PASS
    lane hold buffers: 5.37% (2287 cells named hold*, 195.3 of 3638.3 um2), target < 8% of cell area: PASS
    top placed utilization: 37.7% (11005.3 um2 of cells over 29225.6 um2, the core 76292.0 um2 less 10 SRAMs and 4 lanes with 1.08 um keep-outs; ...): FAIL
    top placed channel u_lane1 to u_lane0: 11.88 um (stacked lanes, abstract edges), target <= 12 um: PASS
    lane IR drop: 0.671% (4.70 mV: VDD 2.54 mV at u_grant_queue.u_queue.u_ram plus VSS 2.16 mV at u_grant_queue.u_queue.u_ram, ...), target <= 0.5%: FAIL

The lane's utilization passes by 0.1 point, and only under the band we
chose. The spine's utilization is measured on the whole core less the
lanes, SRAMs and keep-outs, where the placement check takes the strip
between the lanes, so 37.7% here is not comparable with that check's 42.4%
in T9. The placement before 9ed5fd8 gave 40.6% and an SLVT share of 16.02%
on the same measure. The spine is under-filled for the reason the plan
gives: the die follows from the lanes' height.

The lane's SLVT share is 4.61% of its logic cells. The figure under 1%
given so far matches a count with the 88,275 filler cells among the cells
(826 of 106,189 is 0.78%).

The channel from each lane to the spine is the 1.08 um keep-out, because
the top's rows start at the edge of the keep-out. The stacked lanes leave
11.88 um.

IR drop of the lane
-------------------

The lane's 0.36% (2.54 mV) so far was the VDD drop alone. The VSS rise is
2.16 mV, and both worst nodes lie at the same macro, the grant queue's SRAM
at the lane's north edge, so a cell there sees 4.70 mV (0.671% of the kit's
0.7 V), over the 0.5% that the plan gives the lane. With the lane at 0.67%,
the top keeps 2.33% of the 3% if the sum is to hold.

We have not yet looked at how that SRAM meets the lane's grid. Its supply
connections and the straps over it are the first place to look, and moving
the grant queue off the north edge is the larger change. The plan should
also say whether the split of 0.5% and 2.5% counts VDD and VSS together, as
the script does.

Reset in four states
--------------------

The testbench starts the array from X with both clocks running and every
input idle, holds ``rst_n`` and ``ring_rst_n`` low for 40 ns and runs 400
cycles after the release. From the fourth edge of each domain's clock after
its reset falls, which is the minimum reset length of the interface note,
it requires every grant ready, ``sdu_tready``, each lane's
``pduN_valid``, ``first``, ``last``, ``eog`` and ``be``, ``scan_out`` and
``ring_out`` to be 0 or 1, the readies low until 256 cycles after the
release and high from 272, no valid, and an idle ring word.

.. list-table::
   :header-rows: 1

   * - Run (``make -f tools/targets.mk``)
     - Design
     - Result
   * - ``reset-x``
     - RTL
     - pass, every ready high 259 cycles after the release
   * - ``reset-x-broken``
     - out_port's slot count without reset
     - fail, ``RESET X MISS clk edge 4: pdu0 valid x``
   * - ``reset-x-broken``
     - ring_stop's output word without reset
     - fail, ``RESET X MISS ring_clk edge 4: ring_out xxxx``
   * - by hand, scan_out checked
     - routed lane netlist inside the RTL top
     - fail, ``scan_out 0XXX`` from clk edge 4 to the end (436 misses)
   * - ``reset-x-lane-netlist``
     - routed lane netlist inside the RTL top, scan_out left out
     - pass, every ready high 259 cycles after the release

The RTL run used the working tree. A copy of the committed RTL of b8d878a
gave the same pass. The broken copies stay in ``build/targets/reset_x/broken``. In the first
broken run the RTL's own assertions in out_port and stage_buf fire as
well, and in the second only the testbench sees the fault.

The routed lane drives each ``scan_out`` bit from the last flop of its
chain, which has no reset, while the RTL ties the lanes' ``scan_out`` to 0.
The interface note gives no ``scan_out`` value in ``func`` mode, so the
netlist run leaves it out. The netlist was written from
``build/lane_flow/final/rlc_lane.odb`` and run with the kit's cell models,
renamed from RVT to the LVT and SLVT cells, without timing.

Bad inputs
----------

``make -f tools/targets.mk targets-bad`` writes small layouts and IR
results with ``tests/cases/targets_cases.py`` and requires each
measurement to fail with the figure that its case spoils.

.. list-table::
   :header-rows: 1

   * - Case
     - Message
   * - 700 buffers in a 10.8 um core with one SRAM
     - ``lane utilization: 75.9% ...: FAIL``
   * - spine rows 15 um east of the west lanes
     - ``top channel u_lane0 to spine: 15.00 um ...: FAIL``
   * - west lanes 14 um apart
     - ``top channel u_lane1 to u_lane0: 14.00 um ...: FAIL``
   * - 4 of 10 cells SLVT
     - ``lane SLVT share: 40.00% ...: FAIL``
   * - 2 of 10 cells named hold*
     - ``lane hold buffers: 20.00% ...: FAIL``
   * - lane 4.1 mV
     - ``lane IR drop: 0.586% ...: FAIL``
   * - top 22.9 mV
     - ``top IR drop: 3.271% ...: FAIL`` and ``levels IR drop: 3.414% ...: FAIL``
   * - a voltage that is not a number
     - ``lane IR drop: not measured, ... line 3 cannot be read: FAIL``
   * - a DEF that does not exist
     - ``lane slvt: not measured, ... is missing: FAIL``

Not measured
------------

- Every target on the top's final layout, which is not built: utilization,
  channels and SLVT share after routing, the top's hold buffers, its IR
  drop and the sum of both levels' drops.
- Hold buffers on the placed top (none are named hold*), because the
  clock tree and its hold repair are still to come. The script takes hold
  repair's names from the lane's rule, and the top's clock tree scripts do
  not exist yet to show that they name theirs the same way.
- The reset testbench in Verilator.
