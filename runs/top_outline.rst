Top, outline at 54% and the lane's own abstract
================================================

We sized the top's outline for 54% utilization of the spine, rearranged
what global routing showed to be congested, and made the top read the
lane's own abstract. Every run used ``make -f tools/top.mk
TOP_BUILD=build/top_c THREADS=4`` on the committed RTL of its time. F1 and
F2 read the lane of 57a892a (54.81 x 129.87 um). F3 to F7 read the lane of
50b2d60 (61.776 x 125.28 um), which we built with ``make -f tools/flow.mk
lane-route lane-views`` (``LANE_BUILD=build/top_c/lane``). F1 to F4
synthesized the RTL of a7e6192, and F5 to F7 that of b820c88, whose lane
share adds 8% to the spine's synthesized cells. The lane's RTL changed after
our lane build (1bdcaba), and neither level was rebuilt on it. F7 is the
routed top, built by the flow of 00fb3fe. The baseline is the routed top of
57a892a.

Outline
-------

Utilization is measured as in ``flow/targets.py``: routed standard cells,
taps and fill aside, over the core less the SRAMs, the lanes and their
1.08 um halos. The channels and the rows beside the lanes therefore count
as spine. ``flow/rlc_array/floorplan.py`` derives the outline from the
synthesized netlist, the cell and SRAM LEFs, the lane's abstract and the
die-area goal in the limits.

- Every plain flop becomes its scan twin (SDFH, 0.27 um wider), which
  takes the spine from 8,679 to 9,563 um2 of cells on b820c88.
- ``LAYOUT_GROWTH`` (1.197) covers the buffers, trees, hold buffers and
  sizing that layout adds. It is the ratio of routed to scan-netlist cells
  at RTL freeze, 10,498 over 8,770 um2, so the spine is expected to route
  11,447 um2 of cells. F5 had 11,505 um2 at global route and F7 routed
  11,351 um2.
- At 54% these need 21,198 um2 of free core. The SRAMs with their halos
  take 17,643 um2 and the four lanes 32,592 um2, so the core needs
  71,433 um2, or 267.27 um square.
- The lanes' height needs 2 x (125.28 + 6.21) = 262.98 um, with 6.21 um
  under each lane for the wires to its 43 south-edge pins (three M4 tracks
  a pin). Across, two lanes, their outer strips and halos, 4 um for the
  second crossbar stage and the SRAM row (115.21 um) need 255.40 um.
- With the 1.08 um core margin, the area need gives a die of 269.46 um, or
  72,609 um2, which passes the specification's goal of 72,500 um2. The
  script therefore holds the side at the largest whole row below the goal,
  269.19 um (72,463 um2), and the spine runs slightly above 54%.

On a7e6192 (F3, F4) the same steps gave 266.49 um (71,017 um2). With a goal
of 60,000 um2 the script stops with ``floorplan: the lanes and SRAMs need a
die side of more than 244.89 um, the most that the goal of 60000 um2
allows`` and exit status 1.

Congestion
----------

We judged each floorplan at global route, by the overflow report, the
congestion report's gcells and a wire demand map (``make -f tools/top.mk
top-congestion``, OpenROAD's RUDY map over the layout).

F1 kept the old arrangement on the old lane. Hold buffers on the lanes'
``pdu`` outputs, about 450 a lane, found no rows beside the lanes' outer
edges. They crowded under the south lanes and into the gap between stacked
lanes, and their wires ran down the 1.08 um die margin (vertical, capacity
25, usage 26, at x 0.57 um). The baseline has the same eight edges. F2
added a 2.16 um strip of rows between the core's side and each lane, the
buffers moved beside the pins, and the first-route overflow fell from
27,866 to 14,562 tracks.

The ingress and grant pins cluster over the spine's centre, and the context
table stood on the centre line below them, between ``abt`` to its west and
ingress, grant and the arbiter to its east. Over an SRAM only M6 runs
across, and at each M8 strap row the grid's via stacks leave it one or two
tracks. The band's east-west traffic crossed the table there (capacity 1,
usage 2, at y 213 to 229 um in F3). In F4 the table stands at the west end
of the band, over the west group's outer column, pins facing east toward
``abt``. The first-route overflow fell from 43,563 to 31,173 tracks, and no
crossing of an SRAM stayed in the report.

.. image:: img/rlc_array_north_band.png

The wire demand over the north band in F3 (left) and F4 (right). The
context table's top is red in F3, where wires cross it.

F3 also overflowed by one track under the east lanes' spine-side corner,
where the wires to a lane's south-edge pins turn under it, and F4 the same
under the west lanes (x 55.9 um, capacity 27, usage 28). About a thousand
cells stood in those rows under each south lane. F4 keeps three M4 tracks a
pin under each lane in place of two, and F5 adds a soft placement blockage
over the rows under each south lane, which left about a hundred cells
there. The blockage is soft because the rows' taps lie under it, and a hard
one fails the placement check. No overflow stayed under the lanes in F5.

F5 was the first run on b820c88, and its overflow rose to 37 edges, all at
x 76 to 89 um, over the west group's outer column and the context table
above it. Of the 175 nets through those gcells, 165 join cells in the
channel beside the west lanes (the second crossbar stage and the logic at
the lanes' spine-side pins) to cells east of the column. The only gap in
that wall was the 2.16 um slot between the column's top and the table,
which ran full (capacity 28, usage 29, at y 193.8 um). F6 centres the table
in the band's height, which leaves 14.9 um below and above it. The
overflow fell to 6 edges at global route and 9 after the repair.

Lane abstract
-------------

The lane now draws nothing past its outline, and its abstract obstructs M1
to M5 over the outline exactly (``lane-abstract-check`` passed on our
build). The top's router, the GDS merge and sign-off read that abstract and
the lane's GDS as written, so ``trim_lane_obs.py``, ``lane_edge_shapes.py``,
the trimmed and edge copies and their make rules are gone. The
configuration's ``[[macro]]`` lef names ``build/lane_flow/views/rlc_lane.lef``.

Top wires keep one track's pitch from every lane on M1 to M5. Before global
routing, each lane gets an obstruction ring just outside its outline (92
obstructions at four lanes). On an edge that carries pins of a layer, the
ring on that layer leaves the pins' span and four pitches beyond it open,
so the router reaches them straight across the edge (see below).

Detailed routing
----------------

F6 left 6 edges of overflow at global route and 9 after the repair on
global routes, each one track over the adjusted capacity with free tracks
left, all but one over the west group's columns at the M8 strap rows.
Setup on global routes was +27.1 ps. We started detailed routing from it
anyway, because too little time was left for another floorplan, and this
breaks our rule of routing only from a global route without overflow. The
router ended with 41 violations (24 spacing, 17 shorts), all at the ends of
the lanes' pin rows::

   Short: net33040 and inst:u_lane0 at (3.264, 177.781) on M5
   Metal Spacing: net33040 and obstruction at (3.253, 177.816) on M4

The ring's opening on a pin layer reached one pitch past the end pins. The
router could not keep the line-end spacing to the ring there, reached those
pins from M5 instead, and cut into the lane's own M5 obstruction. F7 opens
the ring four pitches past the end pins and routes again from F6's clock
tree. Its global route has the same 9 edges of overflow, and detailed
routing went from 7,868 violations to none. The ECO stage buffered six
input ports (``pdu0_ready`` to ``pdu3_ready``, ``ring_in[4]``,
``scan_in[11]``) and routed them with no violation.

The power feed points in ``signoff/rlc_array.toml`` were generated again
from F7's DEF. The bump array and the M9 straps start from the same origin,
and every pad of the smaller die still lies inside it, so the 350 VDD and
240 VSS points came out as before.

Results
-------

Timing is the router's, extracted, from ``final_report.tcl``. Utilization
and channels are from ``flow/targets.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - F3
     - F4
     - F7
   * - die, um (um2)
     - 278.37 (77,490)
     - 266.49 (71,017)
     - 266.49 (71,017)
     - 269.19 (72,463)
   * - spine utilization
     - 35.9%
     - 54.5% (global route)
     - 53.8% (global route)
     - 53.5% (11,351 of 21,214 um2)
   * - lane utilization
     - 59.0%
     - 54.0%
     - 54.0%
     - 54.0%
   * - channels, lane to spine, stacked lanes, um
     - 1.11, 11.87
     - 1.11, 9.46
     - 1.11, 7.58
     - 1.12, 10.27
   * - first-route overflow, tracks
     - 42,664
     - 43,563
     - 31,173
     - 38,739
   * - overflow after global route, edges
     - 6
     - 16
     - 2
     - 9
   * - overflow after repair, edges
     - 8
     - 21
     - 5
     - 9
   * - detailed route violations
     - 0
     - not routed
     - not routed
     - 0
   * - setup, func SS, ps (global routes for F3, F4)
     - +27.9
     - +23.1
     - +27.0
     - +21.1
   * - hold, func FF, ps (global routes for F3, F4)
     - +6.4
     - +6.6
     - +6.8
     - +5.9
   * - hold buffers, share of cell area
     - 4.00%
     - 4.31%
     - 4.30%
     - 4.92%

F3 and F4 stopped at global route, and their utilization counts the cells
there. All four lanes are the same abstract, so
one lane utilization stands for each.

Sign-off
--------

We ran ``signoff run`` on a copy of ``signoff/rlc_array.toml`` whose
files name F7 and our lane build, with ``--only
slack,electrical,routing,drc -j 4`` (run V1)::

   PASS  electrical   13 of 13 items passed, 575 s
   PASS  slack        39 of 39 items passed, 576 s
   FAIL  routing      6 of 7 items passed, 826 s
           fail pending/*: nothing fails under the pending row rlc_array:routing: remove the row
   PASS  drc          3 of 3 items passed, 2152 s
           note: the deck ran on 146 of the die's 729 windows; --seed draws others

Every routing item on the layout passed, with no fault at a lane's edge.
The one failure is the pending row that the lane edges needed, which must
now go. The kit's deck ran on 146 of 729 windows, the rest of the die was
not checked. The timing reports give the worst slack of each mode and
corner.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, ps
     - Hold, ps
   * - func SS
     - +23.1
     - +19.0
   * - func FF
     - +149.9
     - +5.8
   * - func TT
     - +107.1
     - +11.5
   * - shift SS
     - +6,441.6
     - +19.0
   * - shift FF
     - +6,697.8
     - +5.8
   * - shift TT
     - +6,605.8
     - +11.5

Open
----

- F7 started detailed routing from 9 edges of overflow. Each lies over the
  west bank group where the power grid's M5 to M8 via stacks leave M6 one
  or two tracks across an SRAM. Clearing it takes fewer stacks over the
  SRAMs or another place for the second crossbar stage, neither tried.
- The spine's share of the die follows from ``LAYOUT_GROWTH``. If the
  spine grows again, the die stays at the goal and the utilization rises.
- The lane was not rebuilt on 1bdcaba, and the top not on the lane of that
  commit.
- The drc check of V1 covered 146 of the die's 729 windows.
- The pending row ``rlc_array:routing`` must be removed.
- IR drop was not run on the new die, nor LVS, nor any sign-off check
  beyond slack, electrical, routing and drc.
- ``tools/README.rst`` still describes ``LANE_EDGES`` in its row for
  ``top.mk``.

Proposed text for the plan
--------------------------

For "Sizes", in place of the paragraph on the lane's outline and the die:

   The top is sized for 54% utilization of the spine, measured on the
   routed top as cell area (taps and fill aside) over the core less the
   SRAMs, the lanes and their 1.08 um halos. The routed spine comes to
   1.197 times its synthesized netlist with scan flops, as at RTL freeze
   (10,498 over 8,770 um2). On b820c88 the spine synthesizes to 8,679 um2,
   so it needs 21,198 um2 of free core. With 17,643 um2 of SRAMs and
   32,592 um2 of lanes, each with its halo, the core is 267.3 um square
   and the die would be 72,609 um2, just over the goal of 72,500 um2. The
   die is therefore 269.19 um square (72,463 um2), and the spine routed at
   53.5%.

For "Floorplan", in place of the first list item and after the list:

   - North band of the spine: grant and ingress registers under their
     pins, ``resv_arbiter``, ``abt``, ``segmenter`` and ``link_table``. The
     context SRAM stands at the segmenter's end of the band, over the west
     group's outer column and centred in the band's height, with its pins
     toward the band.

   A 2.16 um strip of rows lies between the core's side and each lane for
   the buffers of the lane's outputs. Under each lane, 6.21 um (three M4
   tracks for each of its 43 south-edge pins) are kept for the wires to
   those pins, and the rows under the south lanes carry a soft placement
   blockage. Stacked lanes are 10.27 um apart and about 12 um from their
   bank group. Top wires keep a track's pitch from each lane on M1 to M5
   by an obstruction ring, open over the pins of each edge.
