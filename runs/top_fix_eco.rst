Top, functional ECO of the loader fix (T18)
===========================================

Run share_s3 (``share_runs.rst``) stopped lane 1 at seeds 1 to 8 on release
1.0. A parked bearer whose flush waits on one reservation with data was
installed again unloaded, and the descriptor loader passed over every entry
with a flush mark. The segmenter serves only loaded entries, so the
reservation was never served and the flush never ended. Commit 4923b93 lets
the loader pass over a flushing entry only once its pending count is zero.
In ``rtl/spine/abt.sv`` the term ``!flush_q[e]`` of ``load_need[e]`` became
``!(flush_q[e] && (pending_q[e] == 9'd0))`` for each of the 16 entries.
share_s3 passes at seeds 1 to 4 on the fixed RTL.

We carried the fix into the routed layout of release 1.0 (T16) rather than
placing and routing the top again. T18 is T16 with the loader's new
next-state logic patched in. Its routed netlist is proved equal to the
RTL of 4923b93. T18 was made by the ECO stage of ee33750 and the make rules
of 403d081, at 8 threads. A second run from those commits, with both
netlists synthesized afresh, gave the same DEF and netlist checksums.

Registers that change
---------------------

Only ``u_abt``'s loader reads ``load_need`` and ``load_pick``. The
synthesized netlist of 4923b93 and the 1.0 netlist were compared pin by pin,
with every register output, input port and macro output given the same
131,072 random patterns in both (``flow/eco_cones.py``). The patterns come
in 512 groups, and in each group all bits of a bus share one bias, so that
terms such as ``walk_q[e] == 0`` are often true. 28 of the 27,511
register, macro and output pins differ in simulation:

- ``load_state[0]``, in 8 patterns
- ``load_target[0]`` to ``[15]``, in 3 to 6 patterns each
- ``load_desc_addr[0]`` to ``[10]``, in 1 to 4 patterns each

``load_state[1]`` keeps its function, since bit 1 of the next state does
not read ``load_pick``. The counts show how rare the changed case is: a bit
that differs in one pattern of 131,072 is close to what this method can
see. A miss here would leave a register unpatched, and the proof below
would then fail. A structural comparison does not serve. Synthesis mapped
much of the spine afresh for the one changed term, and 8,574 pins had
differently built cones although their function was the same.

Synthesizing the RTL of e9da252 with the new rule gives a netlist byte for
byte equal to the 1.0 netlist, so stages 1 to 10 still rebuild T16.

The ECO stage
-------------

``flow/rlc_array/11_fix.tcl`` reads the routed ``10_eco`` database and
writes its netlist. ``eco_cones.py`` then checks that this netlist gives the
1.0 netlist's values at all 15,346 data pins and output ports that both
have (clock pins and scan outputs differ by design). It walks back from each
changed pin through the new netlist. A net whose values match a routed net
reuses that net, and any other gate becomes a new cell. Values that are
nearly constant are never matched. A match is only as good as the
patterns, so the proof of the routed netlist below is what shows the patch
right. Registers, ports and
macro pins map to the routed layout by name. Cells of the old cones that
then drive nothing are swept. Fillers come out, the new cells start at the
centre of the placed pins they connect to and are legalized with every
other cell locked. After repair the touched nets lose their wires and are
routed again, and the rows are filled.

The first run (T17) placed the new cells as synthesis sized them, before
any layout buffering. The loader's cones missed setup by 363 ps at SS, on
``OR5x1`` and ``INVx1`` cells driving up to 22 pins. Every other cell and
net is now held with dont-touch while the router's own repair sizes and
buffers the new cells, and the stage stops if any held cell has changed.

.. list-table::
   :header-rows: 1

   * - Step
     - T18
   * - cells from the new cones
     - 269
   * - routed nets reused by the cones
     - 386
   * - cells swept
     - 154
   * - cells after repair (4 buffers, 5 cones rebuilt)
     - 276, 158 of them resized (122 to another Vt)
   * - nets rerouted
     - 801
   * - router violations (iterations)
     - 203, 39, 8, 0
   * - DRC and antenna checks of the final database
     - 0 and 0
   * - run time at 8 threads
     - 3.5 min

The DEF of T18 against T16 shows 276 new and 154 removed components, and no
other component moved or resized. Of the existing nets, 649 differ. The
stage rerouted 525 of them, and the detailed router's repair moved the
wiring of the other 124 or so.

Timing and area
---------------

Extracted slack in ps from ``final_report.tcl`` (the router's timer, both
modes), and the cell figures of the stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - T16
     - T17
     - T18
   * - func, SS setup
     - +10.2
     - -362.6
     - +10.2
   * - func, SS hold
     - +17.2
     - +17.2
     - +17.2
   * - func, FF setup
     - +139.4
     - +139.3
     - +139.4
   * - func, FF hold
     - +5.8
     - +5.9
     - +5.8
   * - shift, SS setup / hold
     - +6,295.3 / +17.2
     - not run
     - +6,295.3 / +17.2
   * - shift, FF setup / hold
     - +6,604.3 / +5.8
     - not run
     - +6,604.3 / +5.8
   * - loader registers, SS setup
     - +124.6
     - 
     - +63.5
   * - loader registers, FF hold
     - +9.4
     - 
     - +9.5
   * - cells, hold buffers
     - 79,607, 4.17% of area
     - 
     - 79,729, 4.16%
   * - cell area, um2
     - 11,431.1
     - 
     - 11,443.0

The worst paths of the design are unchanged, and the loader keeps 63.5 ps
of setup margin. The placement's utilization stays at 81.4% of the core
with the macros.

The sign-off's own timing checks agree. ``signoff run ... --only
slack,electrical -j 4`` ran on T18 (U9) and, for comparison, on T16 (U10),
each from a copy of ``signoff/rlc_array.toml`` whose ``[files]`` name that
layout and its synthesized netlist. Both passed slack (39 of 39) and
electrical (13 of 13) in about 9 minutes:

.. list-table::
   :header-rows: 1

   * - Sign-off figure, ps
     - T16 (U10)
     - T18 (U9)
   * - setup, func, SS (``grant2_valid`` to ``u_grant_in.g_port[2].claims[5]``)
     - +9.7
     - +10.7
   * - output setup, func, SS (``rst_n`` to ``grant1_ready``)
     - +89.0
     - +79.7
   * - hold, func and shift, FF
     - +5.6
     - +5.6
   * - output hold, FF (to ``grant3_ready``)
     - +47.1
     - +46.9
   * - setup, shift, SS
     - +6,304.6
     - +6,304.6

The two setup figures that moved lie on grant ports, away from the loader.
We did not trace which rerouted wire moved them.

The sign-off's IR check ran on T18 too (U11, ``--only ir,size -j 4``, 17
minutes) and passed. The drop is as in U7, the full sign-off of T16:

.. list-table::
   :header-rows: 1

   * - Static IR drop
     - T16 (U7)
     - T18 (U11)
   * - VDD, at ``clkbuf_4_8__f_htree_spine_clk``
     - 1.7096% (12 mV)
     - 1.7109% (12 mV)
   * - VSS, at ``u_lane3``
     - 1.5483% (10.8 mV)
     - 1.5486% (10.8 mV)

The size check in U11 counts the synthesized netlist of 4923b93, with
59,033 logic cells against the 1.0 netlist's 59,049.

Equivalence
-----------

``make -f tools/top_equivalence.mk top-routed-equivalence`` runs the job of
Q1 (``top_rtl_equivalence.rst``) on the final routed netlist against the
checked-out RTL. Fill and tap cells and the scan outputs leave the netlist,
the scan outputs leave the reference, and ``scan_en`` is held at 0. Its bad
input is the routed netlist before the ECO. Each run used 4 threads and a
budget of 600 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist, reference
     - Result
     - Wall time
   * - Q10
     - T16 routed, RTL of e9da252
     - equivalent
     - 22.3 s
   * - Q11
     - T17 routed, RTL of 4923b93
     - equivalent
     - 28.2 s
   * - Q12
     - T18 routed, RTL of 4923b93
     - equivalent
     - 21.6 s
   * - Q13
     - T16 routed, RTL of 4923b93 (bad input)
     - not equivalent, first at the descriptor SRAM's ``ce_in``
     - 361 s
   * - Q14
     - 1.0 synthesized netlist, RTL of 4923b93, job of Q1
     - no answer at the budget, with 28 points that differ once registers
       are paired
     - 516 s

Q12 proves that T18 behaves like the fixed RTL at every output and every
macro pin, from any power-up state, with ``scan_en`` low. Registers are not
paired, and ``test_mode`` is free. Glitches and the crossings between
``clk`` and ``ring_clk`` are not judged, as in Q1. Q10 shows that the
routed variant of the job holds on a layout known to be right. The check
of ``eco_cones.py`` that the routed netlist matches the layout's netlist
failed as it must on T16's routed netlist with one ``AND2x2`` made an
``OR2x2`` (``u_abt.block_q`` data pins among the misses).

What was rebuilt and what was not
---------------------------------

We ran synthesis of both RTL trees, the ECO stage, the final DEF checks,
both timing reports, the GDS merge and the equivalence runs, in
``build/top_fix/`` from a copy of T16's ``10_eco.odb``. Stages 1 to 10 were
not run again, and T16's identity with their output rests on the
byte-equal netlist and on M4. ``make -n top-route`` from an empty build
folder lists the chain: the 1.0 netlist, stages 1 to 10, the HEAD netlist,
11_fix, the GDS and the reports. The hand-off, the flat timing, the scan
shift of the routed top and the full sign-off were not run on T18. The
bench was not run on the routed netlist.
