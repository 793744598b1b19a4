Montbretia-RLC integration notes
================================

``rlc_array`` is a hard macro of 268.65 um square that holds the spine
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
each other (run record, Hand-off views).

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

Every figure below names its run. The layouts are the final lane R8 and
the final top T16, both on the RTL of 3c4b073. ``make signoff`` M4 rebuilt
both from a clean checkout of 6817cd1 with the same DEF checksums, signed
each off and ran the project's checks on them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it is
   * - R8
     - 5ba0b12, rebuilt in M4 at 6817cd1
     - Final route of the lane
   * - T16
     - 5ba0b12, rebuilt in M4 at 6817cd1
     - Final route of the top
   * - S10
     - 6817cd1, in M4
     - Sign-off of R8, for the lane's IR drop and power
   * - U7
     - 6817cd1, in M4
     - Sign-off of T16, for the top's IR drop and the array's power
   * - F5
     - 6817cd1, in M4
     - Flat timing of T16 with four lanes of R8, both levels with their
       sign-off parasitics, and the flat clock figures
   * - G5
     - scripts of 6817cd1, on the inputs of F5
     - The worst slack through each lane port group (``make
       flat-port-groups``)
   * - views
     - 6817cd1, in M4
     - The hand-off views of R8 and T16 and their checks (``make
       views-check``)

Placing the array
-----------------

The outline is 268.65 um square, 72,173 um2 (T16). Grant and ingress pins
are on the north edge over the spine, the outputs of lanes 0 and 1 on the west edge and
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
   * - IR drop in a lane, ``VDD``
     - 0.31% (2.16 mV), limit 0.5% (estimate)
     - S10
   * - IR drop in a lane, ``VSS``
     - 0.31% (2.16 mV), limit 0.5% (estimate)
     - S10
   * - IR drop at the top, ``VDD``
     - 1.71% (12.0 mV), limit 2.5% (estimate)
     - U7
   * - IR drop at the top, ``VSS``
     - 1.55% (10.8 mV), limit 2.5% (estimate)
     - U7
   * - lane power in the workload, TT
     - 16.7 mW, about 24 mA at 0.7 V (estimate)
     - S10
   * - array power in the workload, TT, lanes included
     - 143.5 mW, about 205 mA at 0.7 V (estimate)
     - U7

The power figures and the drops that follow from them are estimates,
because every SRAM has a typical view only and its power is a fixed figure
(3 mW for each payload bank, 1.5 mW for every other macro). The top's
sign-off counts each lane with the power of the lane's own run.

Using the lane
--------------

The lane is 60.912 x 125.28 um (R8). In its own R0 frame the spine lies to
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
via stacks. The lane's rails, strap ends, via pads and cells lie inside its
outline, and its abstract obstructs M1 to M5 over the outline. The top keeps
its cells 1.08 um from a lane and its own M5 straps 0.54 um back from it.
An obstruction ring one track wide around each lane keeps top wires a
track's pitch from it on M1 to M5, and the ring is open over the lane's
pins. Top signals cross the lanes on M6 and M7.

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
     - Met in the final flat run, setup SS / hold FF, ps
   * - ``resv_``
     - all, in
     - 550 in
     - +215.8 / +47.1
   * - ``head_``
     - ``head_pop`` in, the rest out
     - 550 in, 550 out
     - +145.3 / +29.5
   * - ``job_``
     - all, in
     - 550 in
     - +224.0 / +57.1
   * - ``rd_req_``
     - ``rd_req_valid``, ``_block``, ``_beat`` out, ``rd_req_ready`` in
     - 750 out, 700 in
     - +104.9 / +50.5
   * - ``rd_``
     - ``rd_valid`` in, ``rd_data`` in
     - 550 in, 450 in (``rd_data``)
     - +153.2 / +71.7
   * - ``link_``
     - ``link_req_valid``, ``_block`` out, ``link_req_ready`` in,
       ``link_rsp_*`` in
     - 750 out, 700 in, 550 in (``link_rsp_*``)
     - +104.5 / +49.9
   * - ``retire``
     - out
     - 550 out
     - +517.1 / +45.2
   * - ``pdu_``
     - ``pdu_ready`` in, the rest out
     - 500 in, 450 out
     - +91.5 / +14.5
   * - ``ring_``
     - ``ring_in``, ``ring_rst_n`` in, ``ring_out`` out, on ``ring_clk``
     - 2,500 in, 2,500 out
     - +2,283.5 / +52.8, on ``ring_clk``
   * - ``scan_``
     - ``scan_in[1:0]``, ``scan_out[1:0]`` on ``clk``, ``scan_in[2]``,
       ``scan_out[2]`` on ``ring_clk``
     - 550 in and out (``clk``), 2,500 in and out (``ring_clk``)
     - +106.2 / +11.7 in ``func``, +6,606.2 / +11.7 in ``shift``

The figures are the worst over the four lanes, in ``func`` unless marked,
of the paths through each group's lane pins. They come from run G5, which
``flow/flat_port_groups.tcl`` made on the inputs of flat run F5 (T16 and
R8 with the sign-off parasitics of both levels, in M4). A figure is the
slack of the whole path across the boundary, so it shows that the budgets
hold together but not how the margin splits between the levels. Every group has timed paths in ``func``, ``scan_``
included, because the ``func`` constraints give the scan ports budgets of
their own. The worst path of ``rd_req_`` runs from one
lane's request through the spine to another lane's clock gate, and no
group's worst path starts or ends at an SRAM.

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
   * - tap spread, five tree roots (limit 15 ps)
     - 7.0 ps
     - 8.5 ps
     - F5
   * - lane tree roots after the ``clk`` pin, late
     - 165.2 to 168.1 ps
     -
     - F5
   * - spine tree root after the ``clk`` pin, late
     - 161.1 ps
     -
     - F5
   * - latest register arrival (limit 595 ps)
     - 397.7 ps
     - 232.5 ps
     - F5
   * - skew over all registers (limit 100 ps)
     - 59.8 ps
     - 31.2 ps
     - F5
   * - register arrivals in the lanes
     - 341.2 to 379.8 ps
     -
     - F5

The slew at a lane's ``clk`` pin and the early arrivals at SS were not
measured on the final layouts.

``ring_clk`` has an ordinary tree from its pin on the south edge, which
reaches the lanes' ``ring_clk`` pins. Its arrival there was not measured
on the final layouts. Its ports have 2.5 ns on each side, so its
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
   * - 3\ *p*
     - lane *p* (its chain 0)
     - ``clk``
     - 3,016
   * - 3\ *p* + 1
     - lane *p* (its chain 1)
     - ``clk``
     - 3,017
   * - 3\ *p* + 2
     - lane *p* (its chain 2)
     - ``ring_clk``
     - 63
   * - 12, 13
     - spine
     - ``clk``
     - 3,995
   * - 14
     - spine
     - ``clk``
     - 3,993
   * - 15
     - spine
     - ``ring_clk``
     - 63

The counts are those of the routed lane R8 and the routed top T22, 36,430
scan flops in all. The scan flop has only an inverted output, so a chain
with an odd number of flops (each lane's chain 1, the spine's chains and
every ``ring_clk`` chain) returns its input inverted.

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
- Flat run F5 on T16 and R8 met every mode and corner, with setup
  +12.8 ps at SS and hold +3.6 ps at FF. Its worst hold path runs from the
  top's input ``sdu_tdata[106]`` into the spine, and the worst hold through
  a lane pin is +11.7 ps (``scan_in[9]`` into lane 3).
