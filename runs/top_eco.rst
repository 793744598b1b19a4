Top, port buffer ECO (T15)
==========================

The partial sign-off U3 on T14 found four input ports that meet logic or a
lane pin with no buffer between (``grant2_valid``, ``grant3_valid``,
``pdu2_ready``, ``pdu3_ready``) and a hold miss of -2.7 ps at FF from
``pdu2_ready`` into ``u_lane2``. The first two had lost their synthesized
buffer to the repair in detailed placement. The other two reach only lane
pins, which the placement's port rule leaves alone, and their path to the
lane is the shortest of the hold budget.

Fix
---

``flow/rlc_array/10_eco.tcl`` runs on the routed database. It finds every
input port whose net reaches a gate other than a buffer, inverter, hold cell,
flop or clock gate, or a lane pin, and puts a ``BUFx4f`` at the port. The
other cells are locked during legalization, the port nets lose their wires,
and incremental global and detailed routing rejoin them. The final reports
and the hand-off now read this stage's database::

   eco: 4 input ports without a buffer (grant2_valid, grant3_valid, pdu2_ready, pdu3_ready)
   [INFO DRT-0199]   Number of violations = 0.
   final func slow max wns 27.9 tns 0.0
   final func fast min wns 6.4 tns 0.0

.. list-table::
   :header-rows: 1

   * - Figure
     - T14
     - T15
   * - setup at SS, extracted (router's timer)
     - +40.0 ps
     - +27.9 ps (grant paths through the new buffers)
   * - hold at FF, extracted (router's timer)
     - +0.4 ps (``pdu2_ready``)
     - +6.4 ps (inside the spine)
   * - router violations
     - 0
     - 0
   * - cells, hold buffers
     - 72,427, 4.00% of area
     - 72,431, 4.00%

The ECO takes under a minute. The sign-off figures of T15 are those of U4.

Lane abstract for sign-off
--------------------------

The routing check reads the lane through the LEF named in the
configuration. With the lane's own abstract, whose obstructions cover a
strip 0.023 um past its outline, U3 counted 160 faults on that strip. The
configuration now names ``build/top_flow/lane/rlc_lane_signoff.lef``, the
abstract with its obstructions cut to the outline and the lane's 118 shapes
that reach past it added as obstructions (the router's own view of the
lane). On T14 that check alone (``--only routing``) left 55 M4 spacing
faults between top wires and ``u_lane0`` at y = 147.126 um and no M5
short. The kit's deck on a 70 x 6 um window of the final GDS across
``u_lane0``'s south edge found no marker there beyond the rules that stock
blocks break too. The fault is therefore against the abstract's merged M4
obstruction, and it stays open.

Sign-off U4
-----------

``signoff run signoff/rlc_array.toml -j 3 --record`` on T15, from a clean
worktree of f97d912, took 109 minutes::

   PASS  crossings    8 of 8 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   OPEN  routing      5 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN rlc_array (not signed off): 28 passed; open: routing

Setup +28.0 ps at SS, hold +6.4 ps at FF, IR drop 1.98% (13.8 mV at
145.0 mW), 53,454 cells against 54,000, mutants 86.7% (95% in control),
coverage 99.6% of lines and 99.1% of branches. The bench that U4 ran
predates the bearers run's last part (c573bb7), which catches survivor 1.
Flat timing was not repeated on T15.
