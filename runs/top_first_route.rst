Top, first routes
=================

We took the placed top through its H-tree and clock trees, global route,
detailed route, fill and GDS (``make -f tools/top.mk top-route``, 8
threads) in four runs, T10 to T13, all on the spine RTL of 207e832 from
the committed sources and on the routed lane's views. Every run repaired
setup and hold at SS and FF together after the tree and again on global
routes. Timing below is the router's on extracted wires with propagated
clocks, unless it is marked as sign-off's. A whole run from the floorplan
to GDS and both modes' reports took 2.5 minutes in T10 and T11, and the
detailed route itself 8 seconds. In T12 the SRAM clock search alone took
5.8 minutes, because it times every tree net within the wider reach.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Change
     - Setup SS, ps
     - Hold FF, ps
     - Router violations
     - Hold buffers
     - Cells
   * - T10
     - 1cd4a6d
     - first route
     - +14.8 (sign-off +11.0)
     - +2.0 (sign-off +1.7)
     - 0
     - 4.69%
     - 72,509
   * - T11
     - 591430b
     - port buffers, ICGx2 clock gates
     - +18.9
     - +5.4
     - 0
     - 3.87%
     - 71,007
   * - T12
     - 0e62a6c
     - SRAM clock taps within 100 um
     - +31.1 (sign-off +30.8)
     - +5.9 (sign-off +6.3)
     - 0
     - 3.60%
     - 70,715
   * - T13
     - not committed
     - T12 with the port buffers under dont_touch
     - -11.1 (TNS -39.9)
     - +5.5
     - 0
     - 5.34%
     - not read

Hold at SS was +11.4, +12.9 and +12.7 ps. The shift mode met setup by more
than 6.4 ns in every run, with the same hold as the functional mode. Cells
and their area leave out the SRAMs, the lanes, taps and fill (T12: 10,234
um2, of which 368 um2 are 4,526 hold buffers). No antenna violation was
found, as ASAP7's technology LEF has no antenna rules.

The global route had no edge over its real capacity in any run. Against
the capacity less the layer adjustments, 14 to 20 gcell edges were over by
one track after the first route and 5 to 41 after the repair, all of them
in the 1 um strips between the die edge and the lanes, where the ``pdu``
nets run to their port buffers, and beside the lanes' south-edge pins. Lower
adjustments on M3 (0.20) and on M6 and M7 (0.05) left the same 12 edges, so
those settings stayed at 0.25 and 0.10.

Clock tree
----------

The estimates after the tree, with M5 wire values for the clock (T12):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - lane taps (``u_lane0`` to ``u_lane3`` clk pins)
     - 151.9, 151.9, 151.0, 151.0 ps
   * - spine tap
     - 148.1 ps
   * - tap spread
     - 3.8 ps
   * - spine register leaves
     - 331.5 to 350.2 ps, mean 340.9 ps
   * - spine leaves below the tap
     - 187 ps (lanes 182 ps)
   * - SRAM clock pins ahead of their registers
     - 36.8 to 49.5 ps
   * - ``ring_clk`` tree
     - 194 to 246 ps

Sign-off's figures on T10 were 345 ps of mean latency at SS, 34 ps of skew
among the top's registers and 12 ps of port skew. The lanes' flops sit
about 182 ps behind their pins, so they come near 333 ps, about 10 ps
before the spine's mean. That is an estimate from the lane's own figures,
not a flat reading.

Four findings shaped the tree:

- Listing the clock gates' nets in ``clock_tree_synthesis -clk_nets``
  gave each gate a branch of its own that the builder did not balance,
  and the spine's leaves spread over 120 ps (330 to 450 ps). Without
  them the spread was 50 ps.
- With LVT tree buffers the spine's leaves came 225 ps behind the tap,
  43 ps after the lanes' flops. SLVT buffers bring that to about 190 ps.
- The placer left clock gates up to 120 um from their registers, which
  gave 417 ps of slew on one gate's net. Every gate now moves to the
  middle of its registers, and a gate whose registers still span more
  than 40 um is split into copies (29 to 36 copies a run).
- An SRAM tapped straight onto a tree net slowed that net's registers
  (one leaf net took 56 ps). Each SRAM now has a buffer of its own.

The hold misses before repair were inputs with a minimum delay of 0 into
registers behind a clock gate, down to -64 ps at SS in T12. Hold into the
lanes met before any repair in every run (+10.9 ps at FF at the worst lane
input in T12, ``pdu_ready`` of ``u_lane0`` and ``u_lane1``), so the top
adds no hold buffer there for the lanes' sake.

The ``scan_en`` tree is 20 levels deep with at most 27 loads a net. The
enable is held constant in both modes, so its depth costs no timing.

Routing
-------

The first detailed route stopped with ``DRT-0073``: none of the 4,657
pins of the SRAMs and lanes had an access point, because ``place_macro
-exact`` had put every macro off its pins' tracks. The floorplan now makes
the tracks first and lets ``place_macro`` move each macro onto them, by at
most 0.03 um.

The next route left 143 violations after 13 rounds, all on M6 within
0.06 um of the lanes' south edges::

   38 Lef58EolKeepOut on M6 at y = 147.20 and 147.23
   18 Lef58SpacingEndOfLine on M6 at y = 147.20
   32 Lef58EolKeepOut on M6 at y = 5.44 and 5.47

The lane's abstract draws its M1 to M5 obstructions 0.023 um beyond its
south and north edges, which closes the way down from its south-edge pins
on M5. The router then took each pin from M6, where pins one M5 track
apart cannot all land. The layout now reads a copy of the abstract cut
back to the lane's outline, and the route closed with no violation. The
lane stands on the track grid, so the top's wires keep their spacing to
its edge shapes.

Sign-off, partial
-----------------

``signoff run signoff/rlc_array.toml --only
slack,electrical,clocks,corners,parasitics -j 3`` on T10 took 30 minutes::

   OPEN  electrical   12 of 13 items passed
     fail port_buffers: 11 ports meet logic with no buffer or pad between:
          grant0_ready, grant0_valid, grant1_ready, grant2_ready, grant2_valid and 6 more
   OPEN  clocks       14 of 16 items passed
     fail slew/func/TT: 74.725 ps (at most 60), u_abt.u_context.held[19]$_DFF_P_/CLK;
          40 of 11484 pins over
   figures: period_ns=1 setup_slack_ns=0.011026 hold_slack_ns=0.001665

Slack, parasitics and corners passed. T11 answers both misses: the
placement puts a buffer on each of the 29 ports whose net reaches a gate,
and every clock gate is an ICGx2, which took the largest clock slew at a
register after the tree from 119 to 67 ps at SS. T11's sign-off was
stopped after a minute to take in T12.

The same checks on T12 took 29 minutes::

   OPEN  electrical   12 of 13 items passed
     fail port_buffers: 1 ports meet logic with no buffer or pad between: sdu_tvalid
   PASS  clocks (16 of 17 items; the one left is the pending row to remove)
   figures: period_ns=1 setup_slack_ns=0.030805 hold_slack_ns=0.006346

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - T10
     - T12
   * - setup slack, func SS
     - +11.0 ps
     - +30.8 ps
   * - hold slack, FF
     - +1.7 ps
     - +6.3 ps
   * - hold slack, func SS
     - +11.9 ps
     - +14.2 ps
   * - setup slack, shift SS
     - +6.49 ns
     - +6.45 ns
   * - mean clock latency, SS
     - 345 ps
     - 336 ps
   * - clock skew
     - 34 ps
     - 24 ps
   * - port skew
     - 12 ps
     - 9 ps
   * - clock slew at TT
     - 74.7 ps (fail)
     - 47.1 ps

Timing-driven global placement takes the buffer off ``sdu_tvalid`` again
after the flow puts it there. T13 kept every port buffer by
``set_dont_touch``, and the port passed in the DEF, but setup missed by
11.1 ps on ``grant1_valid`` into ``u_grant_in.g_port[1].claims``. That path
carries the fixed port buffer (21 ps) and two hold buffers (48 ps) for the
port's minimum delay of 0. T13 was not kept, the final layout is T12's,
and the open port stays on the pending list.

Not checked
-----------

T13 was not run through sign-off. Timing rests on the lanes' Liberty views and on typical-only SRAM views.
Nothing was timed flat across the levels here, so the insertion and skew
across the lane boundary are estimates. DRC, LVS, IR drop and the other
sign-off checks were not run on the routed top.
