Montbretia-RLC integration notes
================================

``rlc_array`` is a hard macro of about 278 um square that holds the spine
and four instances of the hardened lane ``rlc_lane``. It has one supply pair
(``VDD``, ``VSS``), two clocks (``clk`` at 1.0 GHz and ``ring_clk`` at
200 MHz, asynchronous) and two modes (``func`` and ``shift``). These notes
are for the team that places the array in the SoC and for anyone who uses
the lane on its own. What is seen at the ports is specified in the interface
note, and the floorplan and clock plan are derived in the plan.

Hand-off views
--------------

``make views`` writes every view under ``build/handoff/``, one folder a
level, with ``manifest.csv`` naming the database, its checksum and the
commit that each file came from. ``make views-check`` checks them against
each other (runs/handoff_views.rst).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - The merged layout, streamed with the platform's layer map. The top's
       holds the lane's layout.
   * - ``LEVEL.lef``
     - Abstract. The lane's is the one that the top's router and sign-off
       read. The top's blocks every layer over the die.
   * - ``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing views, each written in a session with that corner alone, from
       the ``func`` constraints without their driving cells.
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - Netlist without fill, decap and tap cells, and netlist with every
       cell and the supply connections.
   * - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics of the final layout. The kit has one set of extraction
       rules, so the three files hold the same resistance and capacitance.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of each mode, in ps and fF.

The constraints set their port budgets against the mean clock arrival at
the registers through ``at_mean_arrival``, which the sign-off command's SDC
helper defines, so a flow that reads them must source that helper too.

Where the figures come from
---------------------------

Every figure below names its run. The layouts of both levels are being
changed (a new lane outline with one abstract whose obstructions cover all
drawn metal, and a new top floorplan), so every layout figure here (outlines,
pin positions, clock arrivals and slews, slack, IR drop and power) will
change with the final layouts and must be read again from the final runs.
Budgets, limits, pin sides, orientations, layers and the reset and scan
rules do not change.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it is
   * - S4, S7
     - 6f3797a, a7e6192
     - Sign-off of the lane's route R7
   * - U4
     - f97d912
     - Sign-off of the top's route T15
   * - F2
     - aa0a26c (excerpt at 84fa15d)
     - Flat timing of top T12 with four lanes of R7 (``runs/flat_timing.txt``)
   * - H1
     - scripts of b15b322, RTL of a7e6192
     - The hand-off views of layouts built with flow edits in progress
       (runs/handoff_views.rst), and the clock pin figures read from them

The final flat run does not exist yet.

Placing the array
-----------------

The outline is 278.37 um square (H1). Grant and ingress pins are on the
north edge over the spine, the outputs of lanes 0 and 1 on the west edge and
of lanes 2 and 3 on the east edge, and ``clk``, ``rst_n``, the ring and the
scan pins on the south edge, ``clk`` at its centre. Pins lie on M5 on the
north and south edges and on M4 on the west and east edges.

The array routes signals on M2 to M7 and carries its grid on M8 and M9, so
the SoC routes nothing over it. Its supply pins are the M9 straps (1.6 um
wide at a 10.8 um pitch, as are the M8 straps below them).

Power
-----

The specification's static IR-drop limit of 3% on each supply net is shared
between the levels, because their drops add: at most 0.5% in a lane and
2.5% at the top, on ``VDD`` and on ``VSS`` alike. The top's figure is taken
with the bumps as the only feed. Each supply has a 40 um array of 16 um
pads, ``VSS`` half a pitch off ``VDD`` in both directions, and each pad
feeds five points along every M9 strap of its net under it.
``flow/rlc_array/power_sources.py`` writes these points from the routed
DEF into the top's sign-off configuration, so the SoC's bumps must be at
least as dense over the array.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - IR drop in a lane, worst supply
     - 0.36% (2.5 mV), limit 0.5%
     - S4
   * - IR drop at the top, worst supply
     - 1.98% (13.8 mV), limit 2.5%
     - U4
   * - lane power in the workload, TT
     - 17.4 mW, about 25 mA at 0.7 V (estimate)
     - S7
   * - array power in the workload, TT, lanes included
     - 145.0 mW, about 207 mA at 0.7 V (estimate)
     - U4

The power figures and the drops that follow from them are estimates,
because every SRAM has a typical view only and its power is a fixed figure
(3 mW for each payload bank, 1.5 mW for every other macro). Of a lane's
17.4 mW, 4.5 mW are its three SRAMs.

Using the lane
--------------

The lane is 54.81 x 129.87 um (H1). In its own R0 frame the spine lies to
the east.

.. list-table::
   :header-rows: 1

   * - Edge (R0)
     - Pins
     - Layer
   * - east, facing the spine
     - ``clk`` (mid-way along the edge), ``resv_*``, ``head_*``, ``job_*``,
       ``rd_req_*``, ``rd_*``, ``link_*``, ``retire``
     - M4
   * - west, facing the die edge
     - ``pdu_*``
     - M4
   * - south
     - ``ring_*``, ``scan_*``, ``rst_n``, ``test_mode``
     - M5

The west lanes (``u_lane0`` north, ``u_lane1`` south) stand in R0 and the
east lanes (``u_lane2``, ``u_lane3``) are mirrored (MY), so every lane's
spine pins face the spine and its output pins face its die edge. Channels
between the lanes and the spine, and between stacked lanes, are at most
12 um.

The lane routes signals on M2 to M5. Its supply pins are M5 straps
(0.12 um at a 1.35 um pitch), which the top meets from its M8 straps by
via stacks. The top keeps its cells 1.08 um from a lane and its own M5
straps 0.54 um back from it. Top wires stay off M1 to M5 over the lane,
whose abstract obstructs them there, and the lane's rails and via pads that
reach up to 0.017 um past its outline on M1 to M4 are obstructions of the
top's router as well. Top signals cross the lanes on M6 and M7.

Port budgets
~~~~~~~~~~~~

The lane's budgets follow from the top's and from where the lanes sit. A
path between a spine flop and a lane flop gets 550 ps on the spine side. The
bank and link arbiters answer a lane's request in the same cycle, so the
requests leave the lane by 250 ps and the answers arrive 700 ps into the
cycle. Delays count from the mean clock arrival at the lane's registers,
and every minimum delay is 0. In ``shift`` every data and scan port has
3.0 ns in and out.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - ``func`` budget, ps
     - Met in the final flat run
   * - ``resv_``
     - all, in
     - 550 in
     - to be measured on the final run
   * - ``head_``
     - ``head_pop`` in, the rest out
     - 550 in, 550 out
     - to be measured on the final run
   * - ``job_``
     - all, in
     - 550 in
     - to be measured on the final run
   * - ``rd_req_``
     - ``rd_req_valid``, ``_block``, ``_beat`` out, ``rd_req_ready`` in
     - 750 out, 700 in
     - to be measured on the final run
   * - ``rd_``
     - ``rd_valid`` in, ``rd_data`` in
     - 550 in, 450 in (``rd_data``)
     - to be measured on the final run
   * - ``link_``
     - ``link_req_valid``, ``_block`` out, ``link_req_ready`` in,
       ``link_rsp_*`` in
     - 750 out, 700 in, 550 in (``link_rsp_*``)
     - to be measured on the final run
   * - ``retire``
     - out
     - 550 out
     - to be measured on the final run
   * - ``pdu_``
     - ``pdu_ready`` in, the rest out
     - 500 in, 450 out
     - to be measured on the final run
   * - ``ring_``
     - ``ring_in``, ``ring_rst_n`` in, ``ring_out`` out, on ``ring_clk``
     - 2,500 in, 2,500 out
     - to be measured on the final run
   * - ``scan_``
     - ``scan_in[1:0]``, ``scan_out[1:0]`` on ``clk``, ``scan_in[2]``,
       ``scan_out[2]`` on ``ring_clk``
     - 550 in and out (``clk``), 2,500 in and out (``ring_clk``)
     - to be measured on the final run

``rst_n`` has 500 ps in. The ``pdu_`` budgets are the top's 450 ps in and
400 ps out with room for the wire to the die edge.

Clocks
------

A scripted H-tree (``flow/rlc_array/htree.tcl``) feeds five taps from the
``clk`` pin. The root buffer stands over the pin, and its trunk runs north
to the die centre and out to an arm buffer beside each pair of lanes, 6 um
from their clock pins and midway between them. Each arm feeds a tap buffer
1.5 um outside each lane's ``clk`` pin. The spine's tap stands at the free
point nearest the die centre, two buffers behind the trunk like the lanes'
taps, and those two buffers are sized to meet the lanes' taps. The trunk and
branches are held to M6 and M7 at double width and spacing. Below each tap
the level's own tree takes over, in the lane from its ``clk`` pin. SRAM
clock pins hang on the register tree about 40 ps ahead of the registers
beside them.

A lane's port budgets count from the mean arrival at its own registers, so
the lane needs no fixed arrival at its pin. What it needs is a tap that
arrives with the other four within the specification's 15 ps, because hold
across the boundary is repaired on the lane side with only a few ps to
spare. The lane was closed with a BUFx2 driving its ``clk`` pin, and the
top's tap gives a sharper edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Run
   * - arrival at a lane's ``clk`` pin, early to late
     - 135.5 to 157.9 ps
     - 109.2 to 128.0 ps
     - H1
   * - slew at a lane's ``clk`` pin
     - 10.0 to 11.7 ps
     - 6.8 to 8.0 ps
     - H1
   * - tap arrivals (lanes 0 to 3, spine), late
     - 174.5, 175.0, 169.4, 170.3, 165.5 ps
     -
     - F2
   * - insertion delay inside the lane, from its ``clk`` pin
     - 182 ps
     -
     - S4
   * - register arrivals, lanes and spine
     - 344.2 to 392.8 ps (limit 595)
     -
     - F2

``ring_clk`` has an ordinary tree from its pin on the south edge, which
reaches the lanes' ``ring_clk`` pins 149.0 to 171.1 ps after the pin at SS
with up to 15.1 ps of slew (H1). Its ports have 2.5 ns on each side, so its
skew matters only for hold.

Resets
------

Both resets are active low and asynchronous at the array's pins. Each is
synchronized once in the spine's south band and reaches the lanes as a
synchronous reset on the lane's ``rst_n`` and ``ring_rst_n`` pins.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Clears everything on ``clk``: bearer configuration and queues, payload
       blocks, grant queues and the lanes' pieces and outputs. After release
       the spine sweeps the 256 context rows, and ``grantN_ready`` and
       ``sdu_tready`` stay low until the sweep ends, at most 272 cycles after
       the pin rises. Ring registers keep their values.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (20 ns)
     - Clears the ring registers and nodes. Traffic on ``clk`` goes on, and a
       command in flight completes on the ``clk`` side without a result.

Both held low together must meet both lengths, and then act as each alone.

Scan and the ring
-----------------

``scan_en`` and ``test_mode`` are 0 in ``func``. In ``shift`` both are 1,
both resets are held released and both clocks run at 100 MHz. Each lane has
three chains, and lane *p*'s reach the array's ports as chains 3\ *p* to
3\ *p* + 2 through buffers only.

.. list-table::
   :header-rows: 1

   * - Chains at the array's ports
     - Level
     - Clock
     - Flops per chain
   * - 3\ *p*, 3\ *p* + 1
     - lane *p* (its chains 0 and 1)
     - ``clk``
     - 3,086
   * - 3\ *p* + 2
     - lane *p* (its chain 2)
     - ``ring_clk``
     - 65
   * - 12, 13, 14
     - spine
     - ``clk``
     - 3,778, 3,778, 3,777
   * - 15
     - spine
     - ``ring_clk``
     - 63

The counts are those of routes R7 and T12. The scan flop has only an
inverted output, so a chain with an odd number of flops (every ``ring_clk``
chain and spine chain 14) returns its input inverted.

The configuration ring passes the spine (hop 0) and then lanes 0, 1, 2 and 3
(hop 4), one ``ring_clk`` cycle a node, so a word takes five cycles from
``ring_in`` to ``ring_out``.

What the views leave out
------------------------

- The lane's Liberty views model only its boundary. Paths inside a lane are
  covered by the lane's own sign-off and by flat timing across both levels,
  not by the top's sign-off.
- A timing view leaves out exceptions given with ``-through`` or ``-to``,
  so it can be tighter than the level that it stands for.
- Every SRAM has a typical view only, timed at SS and FF with a 10% derate
  on its own delays. Every figure that passes through an SRAM (its paths,
  the timing views' arcs from it and the power and IR figures) is therefore
  an estimate.
- Couplings are grounded in flat timing, so crosstalk is not timed.
- The first flat run (F1) missed hold at the top's inputs ``pdu2_ready``
  and ``pdu3_ready`` by 1.8 and 1.4 ps, and F2 on T12 met every mode and
  corner (hold +4.3 ps). T15 buffers these ports and its sign-off U4 met
  hold by 6.4 ps, but flat timing was not repeated on T15.
- The top's sign-off U4 is open on routing. Its check finds 55 M4 spacing
  faults against the lane's abstract at ``u_lane0``'s south edge, which the
  router's own check and the kit's deck on the drawn shapes do not find.
  The new lane abstract is meant to settle it.
