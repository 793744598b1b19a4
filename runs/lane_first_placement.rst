Lane, first placements
======================

We ran the lane from synthesis through detailed placement three times
(``make lane-place lane-check lane-equivalence``), each in under a minute on 8
threads. Every run used the outline of the first synthesis (about 52 x
130 um), scan flops swapped after the floorplan and stitched after global
placement, clock gates on ICGx1, timing-driven global placement, design
repair, setup repair and legalization. Timing is at SS with ideal clocks,
5% derates, 10% on the SRAMs and 30 ps of setup uncertainty. The aim was
a worst setup slack no worse than -50 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS, ps
     - Hold WNS, ps
     - Utilization
     - Worst path
   * - P1
     - first placement, RTL 013cd5a
     - +53.1
     - -13.3
     - 58.2%
     - ``rd_req_ready`` to ``u_read_engine.left[10]``
   * - P2
     - driving cell on the clock ports too
     - +30.8
     - -13.4
     - 58.3%
     - ``rd_req_ready`` to ``u_read_engine.left[10]``
   * - P3
     - RTL bf51831, grant kept out of the read engine's state
     - +110.5
     - -10.7
     - 58.2%
     - ``u_read_engine.request[19]`` to ``rd_req_valid``

The placement met its aim in every run. P1 and P2 differ only in the
clock ports' driving cell, which does not change ideal clock timing, so
their 22 ps apart is the spread between two placements of one netlist.
In both the worst path still ran from the bank grant through ten cells,
all of which setup repair had moved to SLVT::

   700.0  700.0 ^ input external delay
     6.5  706.5 ^ rd_req_ready (in)
    30.2  736.6 ^ remap553/Y (OR2x2_ASAP7_75t_SL)
   ...
   913.6          arrival at u_read_engine.left[10]/D (SDFHx1_ASAP7_75t_SL)
    30.8          slack (MET)

After the RTL change in bf51831 the grant only selects between two
entries that the lane has already computed. The worst path is now a
flop at the pin into the 750 ps output budget of ``rd_req_valid``, and
the core paths have more slack than that.

Checks
------

- The floorplan check passed on P3: utilization 58.2% (band 50 to 62%),
  three macros in N, no cell within their 1 um keep-outs, 594 pins on
  their edges, 5,749 scan flops in chains of 2,842, 2,842 and 65.
- The check failed, as it must, on ``tests/cases/lane_floorplan_bad.def``
  (written by hand), with seven faults: utilization, a macro turned E, a
  cell inside a keep-out, a pin on the wrong edge, a plain flop, a chain
  that ends on a synchronizer's first stage and a pin on M6.
- ``check_setup`` was empty, no constraint named nothing, the macros lay
  inside the core without overlap, and both supplies were connected.
- The equivalence check proved the placed netlist of P2 and P3 equivalent to the RTL
  (exit 0), with ``scan_en`` and ``test_mode`` held at 0. A copy of the
  P2 netlist with one AND2 turned into an OR2 gave exit 1.
- SLVT cells were 13 of 14,009 in P3.

Not checked
-----------

- No clock tree was built, so the slack leaves out skew and the latency
  of the 834 clock gates' branches, and hold is not repaired. The hold
  misses are inputs with a min delay of 0 into flops at the pins, which
  the lane repairs after the tree.
- No routing, so no overflow after routing, DRC or antenna figures. The
  global placement's density overflow ended at 0.099.
- IR drop of the M5 straps at a 5.4 um pitch against the 0.5% limit.
- Shift mode was judged only by the early sign-off's constraint checks.
