Top, layout fixes
=================

Sign-off run U1 on the routed top T12 left three groups of layout faults:
routing faults against the north and south lanes' south edges, two deck
rules on the power grid, and one port without a buffer. We changed the grid,
the global route and the port buffers, rebuilt the top from synthesis on the
committed parked-bearer RTL (run T14, ``make -f tools/top.mk top-route``, 8
threads), and ran ``signoff run signoff/rlc_array.toml --only
routing,drc,electrical,slack -j 3`` on it (run U3, 52 minutes). The T14
route used the flow of dc75a49.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - U1 on T12
     - U3 on T14
   * - setup slack, func SS
     - +30.8 ps
     - +39.1 ps
   * - hold slack, FF
     - +6.3 ps
     - -2.7 ps (fail, ``pdu2_ready`` into ``u_lane2``)
   * - hold slack, func SS
     - +14.2 ps
     - +14.7 ps
   * - drc item
     - 504 M6.W.2, 87 V7.M7.EN.1 (157 of 784 windows)
     - 0 markers on the same 157 windows
   * - routing item
     - 181 (152 M5 shorts, 23 M4 and 6 M5 spacing)
     - 160 (134 M5 shorts, 22 M4 and 3 M5 spacing, 1 M3 end of line)
   * - router's own check
     - 0
     - 0
   * - ports without a buffer
     - 1 (``sdu_tvalid``)
     - 4 (``grant2_valid``, ``grant3_valid``, ``pdu2_ready``,
       ``pdu3_ready``)
   * - cells (no macros, taps or fill)
     - 70,715
     - 72,427 (4.00% of area in hold buffers)

The router's own figures for T14 are +40.0 ps setup at SS and +0.4 ps hold
at FF, with no violation left after detailed routing. Synthesis gave
53,698 cells on the new RTL (53,225 before). A run from synthesis to GDS
and both modes' timing reports took 9.5 minutes, of which the clock tree
stage took 7.7.

Power grid
----------

Every M6.W.2 marker in U1 was the M6 pad of a grid via stack from an M5
strap to an M8 strap, 0.054 x 1.536 um. M6 runs across, and the deck allows
it at most 0.64 um tall. pdngen sized each stack to the whole 1.6 um M8
strap, with 20 cuts of V5 and V6 and 21 of V7::

   M6.W.2 67.353 142.712 67.407 144.248
   VIA56_20_1_78_78 ... via6_7_120_1600_20_1_78_78 ... via7_8_120_1600_21_1_78_78

The extra V7 row is also the cause of the V7.M7.EN.1 markers. V7 needs no
M7 enclosure by the via rule, V6 needs 11 nm, so the V7 array reaches past
the M7 that the V6 array brings, and its outer cuts have no M7 around them.
The deck flags only some of these cuts, depending on the wires nearby.

The stacks now have at most eight rows (``PDN_STACK_ROWS``), which keeps
the M6 pad at 0.60 um and gives V6 and V7 the same rows. Twelve stacks where
an M8 strap only overlaps the end of an SRAM grid strap still had two rows
of V6 under three of V7. These are dropped after pdngen, and
``check_power_grid`` still finds both nets connected.

We checked the grid before placement with ``make -f tools/top.mk
top-grid-check``, which reads the grid's M5 to M9 from the DEF into KLayout,
runs the kit's deck on them and holds every V7 to 11 nm of M7 at both ends
in one direction. On T12's grid it found 5,029 M6.W.2 markers and 10,038 V7
cuts short of M7. On T14's grid it found none, apart from two rules that
stock blocks break too. ``top-grid-check-bad`` builds the grid with full
stacks and must see both faults, and it does.

The stacks carry 8 cuts in place of 20 on V5 and V6 and 21 on V7. IR drop
was not run again.

Lane edges
----------

The lane's GDS reaches past its outline by up to 0.023 um at its south and
north edges. The shapes are the VSS and VDD rails on M1 and M2, the grid
via pads on M3 (0.09 x 0.034 um) and M4 (0.104 x 0.024 um) under its M5
straps, all centred on the edge, and the M5 straps themselves. No signal
shape of the lane reaches past the outline. The M5 straps are pins of the
abstract already. The other 118 shapes of a lane (2 on M1, 2 on M2, 57 on
M3, 57 on M4) are read from the lane's GDS and placed as routing
obstructions at each of the four lanes, turned with the lane, before global
routing. The router met them with no violation.

Sign-off's routing check reads the lane's abstract, whose obstructions
cover the whole lane on M1 to M5 from 0.023 um below its outline, while the
south-edge M5 pins begin at the outline. Every remaining routing item lies
on that 0.023 um strip::

   Short/M5: _011744_ and inst:u_lane2 at 261.660 147.156 um
   Metal Spacing/M4: _021532_ and inst:u_lane0 at 17.001 147.120 um

Each M5 short is a top wire that crosses the strip to reach a south-edge
pin, and it cannot be routed otherwise: the pins are 0.096 um apart, and
from M6 above they cannot all be landed (143 M6 faults in the first
route). The M4 spacing items are wires along the edge, legal against the
lane's narrow via pads but not against the strip, which the checker takes
as one wide shape. These items go away only with an abstract whose
obstructions follow the lane's shapes, which is a change of the lane's
views.

Port buffers
------------

``sdu_tvalid`` now has its buffer. After global placement the flow runs
the port buffer rule again, and a port that lost its buffer gets a new one
under dont_touch. In T14 that was ``sdu_tvalid`` alone, and setup at the
grant ports stayed met (+39.1 ps).

U3 found four other ports. ``grant2_valid`` and ``grant3_valid`` reached a
synthesized buffer when the port buffers were placed, and the detailed
placement's repair remapped it into a gate (``remap26666``).
``pdu2_ready`` and ``pdu3_ready`` reach only the lanes' pins, which the
flow's rule leaves unbuffered, and sign-off counts them. Those two ports
also carry the hold miss: the spine's leaves came 15 ps after the lanes'
flops in T14 (8 ps in T12), the input budgets follow the spine, and the
path from the port to the lane pin has no cell on the top to pad.

Not run
-------

U3 ran only routing, drc, electrical and slack. IR drop, grid, LVS and the
other checks were not run on T14, and no ECO stage was tried for the four
ports or the hold miss.
