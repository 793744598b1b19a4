Top, first whole sign-off
=========================

We ran ``signoff run signoff/rlc_array.toml -j 3`` (run U1) on the routed
top T12 of 0e62a6c with the lanes of route R7, at commit 7b92473. It took
67 minutes on 3 threads and reached 110,554 cells over both levels. The
verdict is SIGNOFF FAIL, and every failing check fails only because a
pending row no longer has anything under it. The lane's own run S6 at the
same commit is OPEN on the checks that fault F8 blocks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, corners, parasitics, clocks, sdc, constrained, exceptions
     - pass: +30.8 ps setup at SS, +6.3 ps hold at FF, clock latency
       336 ps, skew 24 ps
   * - equiv, rtl, size, placement, macros, grid, power, ir, lvs
     - pass (failing only on their stale pending rows): spine 53,225
       synthesized cells, IR drop 1.82% (12.7 mV) at 144.5 mW
   * - bench, coverage, mutants, gatesim, levels
     - open on the bearers run (fault F8)
   * - electrical
     - open: ``sdu_tvalid`` meets a gate with no port buffer
   * - structure
     - 16 unread inputs, the reserved bits 3 to 0 of the grant words;
       listed under ``[[allow]]`` after U1, and U2 passes
   * - crossings
     - open, see below
   * - routing
     - open: 23 M4 and 6 M5 spacing faults and 152 M5 shorts against the
       north lanes at their south edge
   * - drc
     - open: 504 markers of M6.W.2 and 87 of V7.M7.EN.1, on 157 of 784
       windows
   * - record
     - open: no ``--record`` run yet

Some lines of the report::

    FAIL  routing ... rules/Short/M5: 152 ... _011653_ and inst:u_lane2 at 261.660 147.156 um
    OPEN  drc ... rule/M6.W.2: 504 of 'Max. vertical width of M6 : 640nm' at (67.38, 143.48) ...
    OPEN  drc ... rule/V7.M7.EN.1: 87 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    SIGNOFF FAIL rlc_array (not signed off): 11 passed; failed: equiv, rtl, placement, macros, grid,
      power, ir, lvs; open: bench, coverage, mutants, gatesim, structure, crossings, routing, drc,
      electrical, levels, record

Diagnosis so far
----------------

- Routing: the lane's GDS reaches 0.023 um past its outline on M4 and M5
  (bounding box -0.023 to 129.893 um against a 129.87 um outline), and
  its abstract says the same. The top was routed against a copy of the
  abstract cut back to the outline, so that the router could reach the
  lanes' south-edge pins from M5, and its wires now meet the lane's edge
  shapes. The cure is at the lane (no shape past the outline) or a top
  route that keeps that strip free.
- DRC: the M6 width markers lie near the lanes' south edges and in the
  spine, where the H-tree's wide wires and the grid's stacked vias pass;
  the V7 enclosure markers are not yet placed to a cause. Neither the
  router nor its own DRC check reported them.
- Crossings: after U1 the ring command handshake (``u_cfg.request`` and
  ``u_cfg.ack_core``), its held command and results and the two reset
  synchronizers were listed. U2 (structure and crossings only) still
  finds 5,167 crossings in func, from ``rst_n`` and ``ring_rst_n`` into
  the functional flops. The reset synchronizers assert at once through
  their stages' asynchronous clear, and the reset scheme accepts the raw
  reset only into the synchronizer chains.
- ``sdu_tvalid``: timing-driven placement removes the port buffer that the
  flow adds; keeping it by dont_touch (T13) missed setup by 11 ps.

Not run: a whole sign-off after the configuration changes, and any
``--record`` run of the top.
