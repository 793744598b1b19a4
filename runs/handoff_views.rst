Hand-off views
==============

Run H1 built the hand-off views of both levels and checked them with
``make -f tools/views.mk views views-check views-check-bad THREADS=2``
(2 min 41 s), with the scripts of b15b322 in a tree at 981a296 with other
work uncommitted. The layouts were those in the build folder at the time,
on the frozen RTL (the rtl tree of a7e6192, unchanged since) and with flow
scripts of 506144b to f8a04f2 and edits in progress. H1 therefore shows
that the rules and checks work. It is not the hand-off of the final
layouts, which are still being changed. Two runs of the rules from an
empty ``build/handoff`` gave views with the same checksums.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Written
     - sha256, first 12
   * - lane
     - ``build/lane_flow/final/rlc_lane.odb``
     - 21:52
     - e7ae8972fc6a
   * - top
     - ``build/top_flow/final/rlc_array.odb``
     - 22:06
     - ea75952473ad

The lane's abstract is ``build/lane_flow/views/rlc_lane.lef``, copied as
it is. The GDS of each level is the flow's own merge of the final DEF with
the kit's cells, and the top's holds the lane of ``build/lane_flow``.

What the views session does
---------------------------

Each level gets three router sessions, one for SS, TT and FF, each with
that corner's libraries alone. A session reads the final database,
extracts it and writes the SPEF, reads the SPEF back, reads the ``func``
constraints without their ``set_driving_cell`` lines, and writes the
timing view. The SS session also writes both netlists, and at the top the
abstract. The top's sessions read the lane's hand-off view of their own
corner. The six sessions and the copies took about a minute on two threads.

The previous top script extracted the layout but never handed the result to
the timer, which times nothing but the cells until a SPEF is read. Its
views carried no wire delay, clock tree wires included. We ran it once more
on the same database at SS and compared the two views.

.. list-table::
   :header-rows: 1

   * - ``rlc_array`` at SS, largest table entry
     - Previous script, ps
     - H1, ps
   * - ``clk`` to ``grant0_ready``
     - 468.7
     - 691.1
   * - ``clk`` to ``sdu_tready``
     - 625.1
     - 869.7
   * - ``clk`` to ``pdu0_valid``
     - 744.9
     - 904.2
   * - hold at ``sdu_tvalid``
     - 143.2
     - 257.2
   * - clock-to-output arcs, H1 minus previous (688 outputs)
     - 
     - 112 to 299 longer

The clock arrivals and slews at the lanes' pins that the integration notes
give for H1 were read in a scratch session of the router on these views and
SPEFs, one corner at a time, and no make rule repeats them.

The sessions' own worst slack, with the constraints as the views read them:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, ps
     - Hold at FF, ps
   * - lane
     - 76.6
     - -1.9
   * - top
     - 40.3
     - 6.4

The lane's hold miss is on ``rst_n`` into ``u_lane_regs.count_held[1]``,
a port whose input has no driver once the driving cells are taken out. The
lane's flow, which times it behind a BUFx2, gives +4.5 ps. The view carries
that pin's hold requirement to the top, where the spine's real driver must
meet it. The top's setup of 40.3 ps at SS, against 27.9 ps in the flow's
final report on the same layout, has not been looked into.

Checks
------

``flow/handoff/check_views.py`` reads every view of both levels, and a
fault of any kind fails it.

- GDS: the one top cell has the level's name, its die area (layer 235/0)
  equals the LEF's SIZE, every LEF pin has a label, no cell is empty but
  the SRAM stubs, every cell of the netlist has a layout, and the lane cell
  inside the top's GDS matches the lane's own GDS.
- Netlists: the ports are exactly the LEF's signal pins with the same
  directions, the netlist without fill holds no cell of class spacer or
  welltap, the other holds them and the same logic, and the supply pins
  are its ports.
- SPEF of each corner: the design name, and every net of the netlist with
  two or more connections, taking a net joined by ``assign`` as one.
- Liberty of each corner: the level's cell with every LEF pin in the same
  direction, and every clock-to-output arc from ``clk`` ordered SS > TT >
  FF by its largest table entry.
- SDC of each mode: ``clk`` and ``ring_clk`` created on ports of the
  netlist with the specification's periods (1,000 and 5,000 ps in
  ``func``, 10,000 ps in ``shift``), and every name given to
  ``get_ports`` matching a port.
- Manifest: every view listed with its level, corner, database and commit,
  and with the checksum that the file has now.

On H1, ``make -f tools/views.mk views-check`` passed::

   rlc_lane.gds: outline 54.81 x 129.87 um matches the LEF
   rlc_lane_SS.spef: every one of 18418 connected nets present
   rlc_lane_*.lib: 254 clk to output arcs ordered SS > TT > FF, such as head_age[0] (561.48, 389.66, 292.58 ps)
   rlc_array.gds: outline 278.37 x 278.37 um matches the LEF
   rlc_array.v: 72445 instances, 651872 fill and tap instances in rlc_array.pg.v
   rlc_array_SS.spef: every one of 75286 connected nets present
   rlc_array_*.lib: 688 clk to output arcs ordered SS > TT > FF, such as grant0_ready (691.08, 527.14, 436.84 ps)
   rlc_array.gds: its rlc_lane cell matches rlc_lane.gds
   views: rlc_lane, rlc_array pass

Its first run failed on three faults of the check itself, each mended
before the run above. The top's outline was read from layer 100/0, which
holds the core and not the die. The top's ``scan_out[12]`` to ``[15]`` are
joined to their nets by ``assign``, so they have no SPEF net of their own.
And a ``get_ports`` of a ``concat`` was read as a port name.

Bad inputs
----------

``make -f tools/views.mk views-check-bad`` copies the views with one fault
each (``flow/handoff/bad_views.py``), updates the manifest's checksum of the
changed file except in the stale case, and runs the check, which must fail
with the fault's message. All nine failed as they must.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Message
   * - ``abstract_size``
     - LEF 1.08 um wider
     - ``rlc_lane.gds: outline (0 0) 54.81 x 129.87 um differs from the LEF's SIZE 55.89 BY 129.87``
   * - ``fast_view_slow``
     - the SS view in place of the FF one
     - ``clk to output delays not ordered SS > TT > FF on 254 of 254 outputs``
   * - ``netlist_port``
     - port ``retire`` taken out of the netlist
     - ``LEF pins missing from the netlist: retire``, and both SDCs' ``get_ports`` of it
   * - ``netlist_fill``
     - the netlist with fill in place of the one without
     - ``89620 fill or tap instances in the netlist without them``, and five more
   * - ``spef_net``
     - the net ``retire`` taken out of the SS SPEF
     - ``rlc_lane_SS.spef: 1 nets of the netlist missing: retire``
   * - ``sdc_clocks``
     - ``create_clock`` lines taken out
     - ``clock clk is not created``, ``clock ring_clk is not created``
   * - ``sdc_period``
     - ``clk`` at 2,000 ps in ``func``
     - ``clock clk has period 2000, expected 1000``
   * - ``manifest_stale``
     - the TT SPEF changed after the manifest
     - ``rlc_lane_TT.spef has changed since the manifest was written``
   * - ``lane_in_top``
     - one M4 shape taken out of the lane's GDS
     - ``rlc_array.gds: its rlc_lane cell differs from rlc_lane.gds``

Not checked
-----------

- The label, empty cell, supply pin and direction checks have not been
  seen to fail on a bad input.
- Timing views are written for ``func`` only, and the ordering check looks
  only at clock-to-output arcs from ``clk``.
- The SPEFs were not compared with the sign-off's extraction, and the
  views were not read back into another design.
- The manifest names the commit checked out when the views were written,
  with ``+edits`` where the layout's sources differ from it. The commit
  that a database was built from is not recorded by the flow.
- ``tools/flow.mk`` fixes the stage that the lane's views come from when
  make reads it, so ``lane-route lane-views`` in one call of make, from a
  clean folder, writes views of the placed lane (seen with
  ``LANE_BUILD=build/views/lane``). A second call writes them from the
  routed lane only once the old views are removed.
