Top, first placements
=====================

We took ``rlc_array`` from synthesis through detailed placement
(``make top-place``) with the lanes and the SRAMs as black boxes, and the
lanes placed as abstracts. T2 to T5 synthesized the spine RTL of 00a6c86
and T6 the spine files of ef4883c. T7 ran from a clean export of commit
9693f79 and T8 from one of 6676836 (both RTL ef4883c), so they rebuild
exactly from committed files. Timing is at SS
with ideal clocks, scan flops, 5% derates on cells and nets, 10% on the
SRAMs and 30 ps of setup uncertainty, read back from the saved database.
The aim was a worst setup slack no worse than -50 ps. A whole run takes
under two minutes on 4 threads.

Die size
--------

The first synthesis (00a6c86) gave 53,156 cells, 11,439 of them registers, and
7,788 um2 of spine cells. At 54% the spine cells need about 14,400 um2,
so with the SRAMs and their keep-outs (15,650 um2) the spine needs about
109 um of width over the core height. The SRAM arrangement needs more:
two bank groups of 44.4 um, the 20.3 um descriptor strip, 3 um gaps and
4 um at each edge give 123 um.

The lane abstract is 51.4 x 129.9 um, so two stacked lanes with the
12 um channel and 4.3 um below the south lanes for their south-edge pins
set the core height to 276.2 um. The square die is therefore 278.4 um on
a side and the spine takes the remaining 148.5 um of width, at 33% cell
utilization. With lanes about 120.5 um tall (55.3 um wide) the two sides
would balance near 260 um with the spine at about 49%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS, ps
     - TNS, ps
     - Failing ends
   * - T2
     - first placement, first lane views
     - -171.0
     - -8,048
     - 23 registers
   * - T3
     - lane views rebuilt, design repair after setup repair
     - -41.8
     - -1,132
     - 
   * - T4
     - T2 with the new lane views, speed priced at 20% of area and reachable
       ends closed
     - +6.3
     - 0
     - 0
   * - T5
     - T4 with design repair after setup repair
     - +10.3
     - 0
     - 0
   * - T6
     - RTL of ef4883c, functional budget on the scan ports
     - -16.1
     - -152
     - 3 registers
   * - T7
     - clean export of 9693f79, SRAM and lane grids kept 0.54 um back
     - -2.9
     - -2.9
     - 1 register
   * - T8
     - clean export of 6676836, north lanes rounded down to a row
     - -9.9
     - -28.8
     - 3 registers

Most of the step from T2 to T3 came from the lane's views, which were
rebuilt between the two with faster lane-side timing. T3 and T5 differ
only in the price of speed. Setup repair had reported that room was not
short (17,800 um2 free, 147% of the cells) and that 1% of the period was
worth only 1.2% of area, so it stopped early. Pricing speed at 20% of
area and closing the reachable ends took the same netlist from -41.8 to
+10.3 ps for about the same design area (54,846 against 54,940 um2).

The second design repair (T5) came in because setup repair had left four
slew faults on the nets behind the lanes' scan outputs. T6 took the newer RTL, in which a bearer table miss is shorter and
ingress no longer waits on the bank grant, and gave the scan ports the
functional budget that sign-off asks for. The ingress paths of T2 are gone
from its failing list, and its worst path is now in the segmenter.

T7 changed only the power grid, whose SRAM and lane grids had kept the
core straps as far from each macro as the row cut, so that four M2 rails
beside the SRAMs met no strap (PDN-0257). With the grids at 0.54 um no
rail is left without a via. Its one failing end is
``u_abt.next_resv_q`` to ``u_desc_port.wdata_q[33]`` at -2.9 ps.

T8 moved the north lanes 0.27 um down, and its three failing ends
(``u_retire.retired_count`` to ``u_link_table.free_head``,
``u_abt.next_serve_q`` to ``u_desc_port.wdata_q`` and ``rd_req_beat`` to
``rd_req_ready`` of lane 1) are within 10 ps of zero. T7 and T8 show the
spread between placements of one netlist.

T7 in figures: 74,121 cells and 12,361 um2 without SRAMs, lanes and taps,
23.6% of them SLVT, 1,925 taps, hold at -0.4 ps with ideal clocks, and a
global placement overflow of 0.100. The placer's routing estimate has its
top 1% of bins at 1.11 of their capacity. T6 had 20.9% SLVT, so the share
moves by a few points between placements and stands close to the 25%
limit.

Paths that are the RTL's
------------------------

The paths left near or below zero are long in logic, not in wire. In T2
and T3 they were:

- ``grantN_valid`` to ``u_grant_in.g_port[N].ready_q`` and ``claims``: 235
  to 270 ps of logic through an adder after the 650 ps input delay (T3's
  worst, -41.8 ps).
- ``u_ingress.skid_count``, ``u_abt.pending_q`` and ``u_retire.retired_count``
  to ``u_link_table.free_head``, ``u_desc_port.wdata_q``,
  ``u_desc_port.addr_q`` and ``u_abt.ctx_wdata``: 610 to 740 ps of logic,
  the free-list pop and the descriptor write decided in the same cycle as
  the state that asks for them (T2's worst, -171 ps).
- ``u_abt.valid_q`` and ``u_segmenter.hq_bearer`` to
  ``u_segmenter.x_entry``: 630 ps of logic in the head's bearer lookup.
- ``u_segmenter.x_entry`` to ``u_abt.pending_q``: 36 levels and 730 ps of
  logic, the segmenter's update of a bearer's pending count through the
  entry select and a compare (T6's worst, -16.1 ps).
- A lane's ``rd_req_valid`` to the ``rd_req_ready`` of every lane (T2 only,
  -128 ps): 380 ps of logic and 215 to 310 ps of buffers, because each
  lane's request reaches the arbiters of both bank groups and returns.

Checks
------

The early sign-off of T6 (``--early`` on the DEF, in a scratch copy of the
configuration that points at a snapshot of the lane views) passed lock,
placement, constrained and exceptions::

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  sdc          17 of 21 items passed
     fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more:
          no [[timing.port]] gives input_ns

Two of the ``sdc`` items fail because no limit gives the scan ports a
functional budget yet. With ``[[timing.port]]`` entries for ``scan_in*``
and ``scan_out*`` in ``func`` (0.5 ns) added to the scratch configuration,
``sdc`` passed 19 of 21 items. The two ``derate`` items left failed only
because the lane has a slow view alone, which the scratch configuration
also gave as its typical and fast views. Before T6 the ``constrained``
check had failed on the scan ports, which then had no delay in ``func``.

The shift mode, read on T6 with ideal clocks, met setup by 6.5 ns and
missed hold by 4.4 ps on the grant port registers, whose inputs have a
minimum delay of 0.

The placement check (``make top-check``) found in T7 that the stacked
lanes stood 12.15 um apart, because the generator had rounded the north
lane's row up. It rounds down since T8, whose placement passes the check:
all four chains run from port to port (3,829, 3,829, 3,827 and 63 flops),
each scan flop once and on its chain's clock. ``make top-check-bad``
turns a lane and an SRAM the wrong way and cuts one scan link in a copy of
the DEF, and the check reports all three.

The flow's other checks were each seen to fail once on a bad input. An SDC
that named ``grant*_redy`` stopped synthesis ("the constraints did not all
apply", on SDC-002) and the floorplan stage ("some name matches nothing",
on STA-0366). The floorplan generator stops when the netlist lacks one of
the eight banks, the two other SRAMs or the four lanes.

Not checked
-----------

Nothing was routed, so no routing overflow, DRC or antenna count exists.
The clock trees, the H-tree and hold repair come in a later pass. The
timing rests on the lane's slow abstract and on typical-only SRAM views,
so every figure here is an estimate. The shift mode was read, not
repaired. The grid was checked for connection only, not for drop. The 84 flops that sample the ring clock's domain are left
out of the chains.
