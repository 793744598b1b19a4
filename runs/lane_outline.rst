Lane, outline at 54% and one abstract
======================================

We sized the lane's outline for 54% utilization, drew the lane so that no
shape reaches past that outline, and took the synchronizer stages out of
its scan chains. Three layouts were built with ``make -f tools/flow.mk
lane-route`` on 4 threads, each in under a minute. O0 is the flow as it
stood at 506144b. O1 and O2 are the new flow, first with a growth factor of
1.20 and then with 1.19. All three used the lane RTL of 506144b, which later
commits have not changed. O3 rebuilt O2 from the committed flow of e3a1018
and a copy of that commit's RTL (``lane-source``), and its routed DEF is the
same as O2's byte for byte. The sign-off runs L1 and L2 read O2.

Outline
-------

Utilization is measured as in ``flow/targets.py``. It is the routed
standard-cell area, with tap and fill cells left out, over the core less the
macros and their 1.08 um halos clipped to the core. The core is the box of
the rows. The halo was 1.0 um in the lane's settings and is now 1.08 um
(four rows), as at the top.

The floorplan script sizes the core from the synthesized netlist with every
flop counted as its scan twin (3,032.6 um2 of cells). It multiplies that by
``ROUTED_GROWTH``, the ratio of routed to synthesized cell area that the
last route showed, to cover port, hold and repair buffers. O0 routed
3,638.3 um2 against 3,032.6 um2, a ratio of 1.20.

- Routed cells at 54% need 3,639 / 0.54 = 6,739 um2 of free core.
- The outline's height is the 126 um goal rounded to the nearest multiple
  of 2.16 um, the least common multiple of the row height and the M4 pitch.
  That gives 125.28 um. Less one row at the north and south edges, the core
  is 124.74 um (462 rows).
- The three SRAMs with their halos take 961 um2 of the core. This figure
  does not depend on the width, because the SRAMs are flush with the core's
  east edge.
- The core is then (6,739 + 961) / 124.74 = 61.7 um wide. With four sites
  at each side, the outline's width is rounded to the nearest multiple of
  0.432 um (sites, M3 and M5 pitches), which gives 62.208 um in O1.

O1 routed 3,618.2 um2, a ratio of 1.193, and reached 53.6%. With the
growth set to 1.19, the same steps give 61.776 um (O2), and O2 routed
3,616.3 um2 at 54.0%. The growth held at 1.19 between O1 and O2, so we
stopped there.

.. list-table::
   :header-rows: 1

   * - Figure
     - O0
     - O1
     - O2
   * - outline, um
     - 54.81 x 129.87
     - 62.208 x 125.28
     - 61.776 x 125.28
   * - core, um2
     - 7,118.2
     - 7,705.9
     - 7,652.1
   * - routed cells, um2
     - 3,638.3
     - 3,618.2
     - 3,616.3
   * - utilization (1.08 um halos)
     - 59.0%
     - 53.6%
     - 54.0%
   * - setup WNS at SS, ps
     - +69.3
     - +89.1
     - +58.3
   * - hold WNS at FF, ps
     - +4.5
     - +3.9
     - +4.0
   * - hold buffers, share of cell area
     - not kept
     - 4.78%
     - 4.82%
   * - router violations
     - 0
     - 0
     - 0

The slack figures are the router's own, on extracted wires, with the worst
of ``clk`` and ``ring_clk`` at each corner. The hold figure of O1 is that of
``ring_clk``. O2's setup slack is 31 ps below O1's on the same netlist, with
an outline 0.432 um narrower and no other change. We take this to be the
spread between placements and did not look into it further.

The staging buffers now stand at y = 2.16 and 25.92 um and the grant queue
at 118.80 um, all flush with the core's east edge. Below the lower staging
buffer, three full-width rows remain under its halo. The pins keep their
edges: ``pdu_*`` on the west edge, the spine-side ports on the east edge
between the SRAMs, and the ring, scan and reset ports on the south edge.

Shapes past the outline
-----------------------

In O0 the core was the outline. The M1 and M2 followpin rails are centred
on the first and last row edges, so half their width lay outside the
outline. The same was true of the cells' own drawing at those rows and of
the M2 to M5 via stacks and M5 strap ends on the rails. The new check
(``check_abstract.py``, below) reported 27 faults on O0's GDS and its
abstract (O0's routed DEF is the same as that of ``build/lane_flow``, and
its abstract was taken from there). Among them::

   abstract: FAIL supply pin VDD is on M1, M2, M5, not on M5 alone
   abstract: FAIL M4 (40/0) has 57 shapes past the outline, within (0.248,-0.012;38.344,129.882)
   abstract: FAIL M5 (50/0) has 164 shapes past the outline, within (0.24,-0.023;54.552,129.893)
   abstract: FAIL V1 (21/0) has 2116 shapes past the outline, within (0.009,-0.009;39.132,129.879)
   abstract: FAIL 10/0 has 2 shapes past the outline, within (0,-0.022;39.15,129.892)
   abstract: FAIL obstruction on M1 reaches past the outline, to (0,-0.023;54.81,129.893)
   abstract: FAIL 27 faults

The abstract also gave the rails as supply pins on M1 and M2. Layer 10/0
is part of the cells' own drawing.

We fixed this at the cause. The core now stands back from the outline by
one row (0.27 um) at the north and south edges and by four sites (0.216 um)
at the east and west edges (``CORE_MARGIN_Y`` and ``CORE_MARGIN_X``). The
grid is drawn over the core, so the rails, straps and via pads all end at
least 0.2 um inside the outline. In O2 no shape
on any layer of the GDS lies past the outline. The abstract that the views
step writes obstructs M1 to M5 over the outline exactly
(``RECT 0 0 61.776 125.28``), has its supply pins on M5 alone and its
signal pins on M4 and M5, and is used as written::

   abstract: rlc_lane 61.776 x 125.28 um, 1181432 shapes on M1 to M5, pins on M4, M5
   abstract: PASS every shape lies inside the outline, and the obstructions cover M1 to M5

The check reads the GDS on every layer and the LEF. It fails when any shape
lies past the GDS outline (layer 235/0), when the LEF's SIZE differs from
that outline, when an obstruction reaches past it, when drawn M1 to M5 lies
under no obstruction or pin, or when a supply pin is on a layer other than
M5. ``lane-abstract-check-bad`` spoils the O2 pair one fault at a time, and
the check failed on each case::

   abstract: FAIL M3 (30/0) has 1 shapes past the outline, within (61.776,62.64;61.876,62.658)
   abstract: FAIL obstruction on M2 reaches past the outline, to (0,0;61.776,125.33)
   abstract: FAIL 215960 pieces of drawn M1 lie under no obstruction or pin, within (0.216,0.261;61.56,125.019)
   abstract: FAIL the LEF's SIZE (0,0;61.776,125.55) is not the GDS's outline (0,0;61.776,125.28)
   abstract: FAIL supply pin VDD is on M4, not on M5 alone

Synchronizers and scan
----------------------

The spine kept its 84 synchronizer stages out of its chains, but the lane
stitched both stages of its two synchronizers (the request and the
acknowledge of the PDU count handshake) into them. It only moved a first
stage away from the end of a chain. The lane's scan swap now finds the
stages by tracing. A first stage samples exactly one flop of the other
clock and is sampled alone by its second stage. The held count
(``count_ring``) also samples one flop of the other clock, but it feeds
logic, so it stays a scan flop. The traced stages must match the flops
named ``*sync_*.stage*``, and the swap stops on any difference. The first
attempt, without the second condition, took the 16 ``count_ring`` flops for
stages, and the cross-check stopped it. The four stages stay plain flops.
The stitch script no longer reorders chain ends.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops, O0
     - Flops, O2
     - Output, O2
   * - 0
     - ``clk``
     - 3,086
     - 3,085
     - inverted
   * - 1
     - ``clk``
     - 3,086
     - 3,085
     - inverted
   * - 2
     - ``ring_clk``
     - 65
     - 63
     - inverted

``make -f tools/scan.mk scan-lane`` ran on O2's routed netlist and DEF. The
chain tables from the netlist and the DEF agreed. The new check
``flow/rlc_lane/check_scan_sync.py`` found the four stages and none of them
in a chain. Every chain shifted::

   chain  length  walking one after  bits checked  mismatches
       0    3085               3085          9535           0
       1    3085               3085          9535           0
       2      63                 63          9535           0
   SCAN SHIFT PASS: 3 chains, 9535 bits each

The same check failed on O0's placed netlist, which had all four stages in
chains 0 and 2, and on ``tests/cases/scan_sync_through.v``, a chain that
runs through both stages and ends on a plain flop. The chain extractor
passes that case, because it looks only at the chain's end::

   scan synchronizers: FAIL chain 1 runs through the synchronizer first stage f4

O3's placed netlist, with the four stages as plain flops, was proved equal
to the RTL (``lane-equivalence`` from ``tools/equivalence.mk``, scan held
off), in 7 s.

The lane's chains 0 and 1 now have an odd length and return their input
inverted. At the top they reach chains 3\ *p* and 3\ *p* + 1 through
buffers only, so these also invert.

Sign-off
--------

L1 ran the layout checks on O2 on 4 threads in 11.5 minutes::

   signoff run build/lane_c/rlc_lane.toml --only slack,electrical,routing,drc,ir -j 4 --out build/lane_c/signoff_layout

The configuration was a copy of ``signoff/rlc_lane.toml`` with its files
pointed at O2.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass, 36 of 36. Setup +57.4 ps (func, SS), hold +4.4 ps (func, FF)
   * - electrical
     - pass, 13 of 13
   * - routing
     - pass, 6 of 6. 0 router violations, 96,166 um of wire
   * - drc
     - pass, 3 of 3, on 36 of the die's 91 windows
   * - ir, VDD
     - 0.389% (2.73 mV) at the grant queue, limit 0.5%
   * - ir, VSS
     - 0.366% (2.56 mV) at the grant queue, limit 0.5%

The VDD drop rose from 0.36% in S4 (old outline, same strap pitch) to
0.39%, within the lane's 0.5%.

L2 ran the crossings and structure checks on O2 (``--only
crossings,structure``), because the scan change touches both. Both passed,
with 4 of 4 and 7 of 7 items.

Not checked
-----------

- ``lane-check`` fails on O2, because ``flow/check_floorplan.py`` still
  requires every flop to be a scan flop:
  ``FAIL 4 flops or latches are not scan flops, such as
  u_lane_regs.u_sync_acknowledge.stage1$_SDFF_PP0_``. The four synchronizer
  stages need to be allowed there. That script is not part of this change.
- The DRC deck ran on 36 of 91 windows, as sign-off samples them, and the
  31,377 markers in rules that stock blocks also break were not judged.
- Gate-level simulation, power, LVS and the rest of sign-off were not run
  on O2. The top has not been built with the new lane.
- The views stage is chosen when make starts. A single call of
  ``lane-route lane-views`` on an empty build folder therefore takes the
  views from the placed lane, and ``lane-abstract-check`` then fails with
  "the views do not come from the routed lane". The views must be made in a
  later call, and since d142efb they are then rebuilt from the routed lane.
- The top still trims and adds obstructions to the old abstract
  (``flow/rlc_array/trim_lane_obs.py`` and ``lane_edge_shapes.py``). With
  this abstract both should find nothing to do.

Proposed text for the plan
--------------------------

For "Sizes", in place of the paragraph on the lane's outline:

   The lane's outline is sized for 54% utilization, measured on the routed
   lane as cell area (taps and fill aside) over the core less the SRAMs and
   their 1.08 um halos. The routed cells come to 1.19 times the synthesized
   scan netlist, or 3,609 um2. With 961 um2 of halos and a core of 462
   rows, the outline is 61.776 x 125.28 um, and the routed lane measured
   54.0%. Its height is a multiple of 2.16 um and its width of 0.432 um, so
   that the rows and the M3, M4 and M5 tracks fit whole. Two stacked lanes
   and the 12 um channel take 262.56 um.

For "Floorplan", after the list of lane units:

   The lane's core stands back from its outline by one row at the north and
   south edges and by four sites at the east and west edges. The rails,
   strap ends, via pads and the cells' own drawing therefore all lie inside
   the outline. The lane's abstract obstructs M1 to M5 over the outline
   exactly, and the top's router and sign-off read it as written.

For "Scan chains", in place of the sentence on synchronizers, and in the
table, lane chains 0 and 1 (and top chains 3\ *p* and 3\ *p* + 1) hold 3,085
flops and invert, and lane chain 2 (top chain 3\ *p* + 2) holds 63:

   Synchronizer stages stay plain flops at both levels. They are the four
   of the lane's two synchronizers and the spine's 84. A chain that runs
   through or ends on a first stage gives the crossing check a path into
   that stage in shift mode, which it cannot tell from a functional
   crossing, and the stages hold no logic for a test to cover.
