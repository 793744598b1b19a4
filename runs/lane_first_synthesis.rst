Lane, first synthesis
=====================

We synthesized ``rlc_lane`` at 1.0 GHz as soon as its RTL landed (commit
013cd5a), with ``constraints/rlc_lane.func.sdc``, LVT and SLVT cells at the
slow corner, registers kept and clock gates inferred (``make lane-synth``).
The spine was synthesized once its units landed (commit 00a6c86), with the
lanes and the SRAMs as boxes (``make spine-synth``).

Counts
------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic cells without buffers
     - Registers
     - Clock gates
     - Cell area, um2
     - Plan
   * - lane (013cd5a)
     - 13,333
     - 13,330
     - 5,701
     - 823
     - 2,592
     - 24,000 cells
   * - lane (bf51831)
     - 13,568
     - 13,565
     - 5,749
     - 834
     - 2,622
     - 24,000 cells
   * - spine (00a6c86)
     - 52,640
     - 52,522
     - 11,439
     - 602
     - 7,746
     - 18,000 cells

Cells exclude the SRAM macros and the lane boxes. The lane is near half
its planned count and the spine near three times its own. SLVT cells are
0.3% of the lane and 1.9% of the spine.

Lane outline
------------

Every flop becomes a scan flop after the floorplan, which adds 0.073 um2
a flop (SDFHx1 against DFFHQNx1), so the outline is sized for the scan
netlist. The lane is 481 rows (129.87 um) high to stack two lanes and a
channel against the top's height, and its width follows from 54%:

.. list-table::
   :header-rows: 1

   * - Item
     - Area, um2
   * - cells with scan flops (bf51831)
     - 2,823
   * - SRAM outlines (2 x 16.72 x 21.60, 14.63 x 6.00)
     - 810
   * - core at 54%
     - 6,727
   * - outline
     - 51.84 x 129.87 um

This replaces the plan's 63 x 130 um.

Failing path
------------

At 013cd5a the unwired timing of the netlist missed by 150 ps on
``rd_req_ready`` (700 ps input delay) into the read engine's beat counter
``u_read_engine.left``, through ten levels of the request and enable
logic::

   700.0   input external delay      rd_req_ready
   ...     NOR2, OR2, AO32, OR3, OR4, OR3, NOR2, NAND2, AO221, INV
  1103.5   arrival at u_read_engine.left[9] (DFFHQNx1)
  -149.8   slack (violated)

The bank grant is combinational in the spine, so it may only choose
between values that the lane has already computed. The RTL was changed
in bf51831 so that the grant only selects whether the request register
takes the spare entry, and the path no longer fails.

Spine
-----

With the lanes as boxes without timing, synthesis guesses their outputs
at 0.4 of the period, and its estimate missed the clock by 142 ps on
``u_lane0/rd_req_beat`` to ``u_lane0/rd_req_ready``. With the placed
lane's slow view the spine met its clock by 2 ps in the estimate (53,321
cells). Both figures rest on synthesis estimates only.

Setting JOBS
------------

``JOBS`` may lie between 4 and 12 and is to come nearest 24,000 cells a
lane. At 8 the lane gave 13,558 cells, so we set it to 12, the end of the
range, which still leaves the lane near 60% of its estimate. The spine
count below is after its size fixes (retire counts sized by the job
entries, one link-table read port shared with the free-list pop).

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - JOBS
     - Cells
     - Registers
     - Cell area, um2
   * - lane
     - 013cd5a
     - 8
     - 13,333
     - 5,701
     - 2,592
   * - lane
     - 207e832
     - 12
     - 14,399
     - 6,237
     - 2,817
   * - spine
     - 207e832
     - 12
     - 53,692
     - 11,484
     - 

The lane figures are from ``make lane-synth`` in a clean clone of 207e832;
the spine figure is from ``make spine-synth`` on the same RTL. Cell area
leaves out the SRAM macros (763 um2 of Liberty area in the lane), as in the
first table.
