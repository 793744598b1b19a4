Lane, first sign-off
====================

We ran the whole sign-off of the routed lane (``signoff run
signoff/rlc_lane.toml -j 8``) twice and then the groups that a layout
change touches. S1 read the layout of R3, S2 that of R5 and S3 that of R6
(``lane_first_route.rst``). Each whole run took about 9 minutes on 8
threads, in under 10 GB.

S1: layout of R3
----------------

S1 failed ten checks. Its verdict and failing items::

   FAIL  structure    4 of 6 items passed
     fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": rd_valid, test_mode
     fail drivers: 3 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2]
   FAIL  equiv        5 of 6 items passed
     fail registers: 2 of 5750 registers' next states differ from the synthesised netlist: u_lane_regs.u_ring_stop.ring_out[8], u_read_engine.state[12]
   FAIL  crossings    1 of 2 items passed
     fail unlisted/func: 18 crossings with no [[crossing]] entry: u_lane_regs.acknowledge (ring_clk) to u_lane_regs.u_sync_acknowledge.stage1 (clk), ...
   FAIL  electrical   12 of 13 items passed
     fail port_buffers: 180 ports meet logic with no buffer or pad between: job_valid, link_rsp_valid, pdu_be[0], pdu_be[10], pdu_be[11] and 175 more
   ERROR power        0 of 1 items passed
     error run: the workload test=workload fails on the final netlist: BENCH FAIL cycle 4914: lane 0: carrier 0, grant has 6, ...
   ERROR ir           0 of 1 items passed
   FAIL  routing      5 of 6 items passed
     fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: _05779_ and inst:u_stage_buf.u_stage_high.u_ram at 35.058 21.624 um
   FAIL  rtl          5 of 6 items passed
     fail registers: 1139 of 5758 registers' next states differ from the RTL: u_lane_regs.u_ring_stop.ring_out[8], u_aligner.piece_carrier[0], ...
   FAIL  gatesim      0 of 22 items passed
     fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 4914: lane 0: carrier 0, grant has 6, ...
   ERROR record       0 of 1 items passed
     error run: runs/signoff.csv has no row for rlc_lane: run once with --record, and commit it
   SIGNOFF FAIL rlc_lane (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, routing, power, ir, electrical, record

Slack, clocks, sdc, placement, grid, drc and lvs passed.

Diagnosis of S1
---------------

- rtl, gatesim, power and ir: the layout was built from the RTL of 3870da7,
  and new RTL (207e832, twelve job entries) was committed while the flow
  ran. Sign-off reads the RTL of the working tree, so it compared a stale
  netlist with it, and the top's bench drove a lane of the old size. The
  synthesized netlist failed the bench in exactly the same way as the
  routed one, which placed the cause before layout. R5 was built from
  207e832.
- structure, drivers: the scan stitching left the buffers that had held
  ``scan_out`` low, and their nets kept the ports' names, so the written
  netlist gave each port a second driver. The stitching now removes them
  with their nets (0ede0b5). The two registers that equiv named were
  not seen again after this fix and the rebuild.
- electrical, port_buffers: placement did not buffer the ports. Every
  switching port now gets a buffer after stitching (0ede0b5).
- routing: the one M4 spacing fault left in R3, at the seam of the two
  stacked staging buffers. They now stand one 2.16 um step apart.
- crossings: the configuration had no ``[[crossing]]`` entries for the
  four-phase handshake of the PDU count into ``ring_clk``. Entries for the
  two synchronizers and for the held count (``qualified``) were added to
  ``signoff/rlc_lane.toml``.
- structure, unread_input: ``rd_valid`` is read only by an assertion in
  the aligner, and ``test_mode`` by nothing in the lane. This is a matter
  of the RTL, so it stands in ``signoff/pending``.
- record: S2 was run with ``--record``, and ``runs/signoff.csv`` holds its
  figures.

S2: layout of R5
----------------

::

   FAIL  structure    5 of 6 items passed
     fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": rd_valid, test_mode
   FAIL  crossings    1 of 2 items passed
     fail unlisted/func: 18 crossings with no [[crossing]] entry: ...
   FAIL  ir           0 of 2 items passed
     fail drop/VDD: 0.951 % (at most 0.5), 6.66 mV at u_grant_queue.u_queue.u_ram (47.491, 126.24)
     fail drop/VSS: 0.91457 % (at most 0.5), 6.4 mV at u_grant_queue.u_queue.u_ram (47.491, 125.856)
   SIGNOFF FAIL rlc_lane (not signed off): 24 passed; failed: structure, crossings, ir

Equiv, rtl, gatesim, power, electrical and routing passed in S2.

.. list-table::
   :header-rows: 1

   * - Figure
     - S2
   * - setup slack (worst mode and corner)
     - +70.9 ps
   * - hold slack
     - +3.5 ps
   * - power (func, TT)
     - 17.2 mW
   * - cell area
     - 3,605 um2
   * - wire length
     - 92,423 um

The crossings entries had not been written yet when S2 started. The IR
drop is worst in the grant queue, which draws the same 1.5 mW as each
staging buffer over 6 um of height in place of 21.6 um, so its current
enters through few vias from the M5 straps, which were 5.4 um apart. R6
halves the strap pitch to 2.7 um, which doubles the vias into each SRAM
supply rail and halves the way along the rails between them. M5 carried
12.5% of the signal demand at global route, so it has room for the
straps.

S3: layout of R6
----------------

S3 ran the checks that a layout can change (``--only
gatesim,power,logic,timing,layout,decks``), with the crossings entries in
place::

   PASS  crossings    4 of 4 items passed
   FAIL  structure    5 of 6 items passed
     fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": rd_valid, test_mode
   FAIL  gatesim      22 of 24 items passed
     fail synth/test=bearers: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 5088: only 0 grants on lanes 1 to 3 while lane 0 held fifteen bearers, ...
     fail final/test=bearers: fails from seed1, seed2, seed3, ones: ...
   FAIL  ir           0 of 2 items passed
     fail drop/VDD: 0.615 % (at most 0.5), 4.31 mV at u_grant_queue.u_queue.u_ram (47.491, 126.24)
     fail drop/VSS: 0.62243 % (at most 0.5), 4.36 mV at u_grant_queue.u_queue.u_ram (47.491, 125.856)
   SIGNOFF FAIL rlc_lane (not signed off): 19 passed; failed: gatesim, structure, ir

The test ``bearers`` was added to the bench list in the working tree while
S3 ran. It fails on the synthesized netlist in the same way as on the
routed one, so its cause lies before layout. Halving the strap pitch took the drop from
0.95% to 0.62%, so the vias into the grant queue's rails carry most of it.
R7 halves the pitch again, to 1.35 um.

S4: layout of R7
----------------

S4 ran the same groups as S3::

   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   FAIL  structure    5 of 6 items passed
     fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": rd_valid, test_mode
   FAIL  gatesim      22 of 24 items passed
     fail synth/test=bearers: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 5088: only 0 grants on lanes 1 to 3 while lane 0 held fifteen bearers, ...
     fail final/test=bearers: fails from seed1, seed2, seed3, ones: ...
   SIGNOFF FAIL rlc_lane (not signed off): 20 passed; failed: gatesim, structure

.. list-table::
   :header-rows: 1

   * - Figure
     - S2 (R5)
     - S4 (R7)
   * - setup slack
     - +70.9 ps
     - +69.8 ps
   * - hold slack
     - +3.5 ps
     - +4.3 ps
   * - static drop, VDD
     - 0.95%
     - 0.36% (2.5 mV)
   * - clock skew, latency
     - 33 ps, 182 ps
     - 41 ps, 182 ps
   * - power (func, TT)
     - 17.2 mW
     - 17.4 mW
   * - cell area
     - 3,605 um2
     - 3,638 um2
   * - router violations
     - 0
     - 0

The test ``bearers`` was committed (a068144) while S4 ran, and a later
bench (ee03fff) shows the same run failing on the RTL, at ingress, which
the bench's pending list records. Both gate-level failures, on the
synthesized and the routed netlist alike, and the unread inputs stand in
``signoff/pending``. Equiv and rtl passed, so the netlists follow the RTL.

S5: layout of R7, whole run
---------------------------

S5 ran the whole sign-off again, with ``--record``, on the R7 layout and
the RTL of d4626fa (the lane's netlist is the same as at 207e832, because
the held byte that the later RTL drops was already swept by synthesis),
with the unread lane inputs allowed in the configuration. It took 7 min 41 s
on 8 threads::

   PASS  structure    7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
     fail run/test=bearers: BENCH FAIL cycle 5088: only 0 grants on lanes 1 to 3 while lane 0 held fifteen bearers, ...
     error run: with no mutant on, run test=bearers of rlc_array_tb does not pass on the RTL as Yosys reads it: ...
     fail synth/test=bearers: fails from seed1, seed2, seed3, ones: ...
     fail final/test=bearers: fails from seed1, seed2, seed3, ones: ...
   SIGNOFF OPEN rlc_lane (not signed off): 23 passed; open: bench, coverage, mutants, gatesim

Every failure is the bearers run, which fails on the RTL (fault F8 of the
spine), and every one stands in ``signoff/pending``. ``runs/signoff.csv``
now holds S5's figures: setup slack +69.8 ps, hold slack +4.3 ps, 17.4 mW,
3,638 um2 of cells, 14,396 synthesized cells.

Not run or not met
------------------

- S3 and S4 left out bench, coverage and mutants, which read the RTL
  alone and passed in S2, and lock, design and record.
- The top has not been timed against the routed lane's views.
