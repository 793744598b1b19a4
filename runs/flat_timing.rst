Flat timing of the array
========================

The top is signed off with the lanes' Liberty views, so we time the array
flat as well: the routed top's netlist with the lane's sign-off netlist
linked under ``u_lane0`` to ``u_lane3``, the top's own extraction, and the
lane's sign-off SPEF read once for each copy with ``-path``. Each mode and
corner is a session of its own (SS for setup, FF for hold) with the top's
constraints and propagated clocks. The lanes' SRAMs get the 10% derate of
the lane's constraints in the script, because the top's constraints name
only the top's SRAMs.

Run F1 read the routed top of ``build/top_flow/final`` as written at 09:19
(netlist sha256 326e832a, database 801c42ec, RTL tree of HEAD), copied to
``build/flat/top_final`` so that a new top run could not change the inputs
between sessions, and the lane's final sign-off outputs. The scripts were
those of commit 73c9d07, run as::

    make -f tools/flat.mk flat-timing flat-clocks TOP_FINAL=build/flat/top_final

The four timing sessions and two clock sessions took 53 s on two threads.
The committed excerpt, ``runs/flat_timing.txt``, lists every input with its
checksum. Every loaded net of both levels was annotated, and the link left
no black box (the 659,995 tap and filler cells of the top's netlist have no
signal pins and are counted apart).

Slack
-----

The top alone is the top flow's own final report on the same layout, with
the lanes as views.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - F1 setup, ps
     - F1 hold, ps
     - F1 failing ends
     - Top alone setup, ps
     - Top alone hold, ps
   * - func, SS
     - 17.5
     - 11.4
     - 0
     - 14.8
     - 11.4
   * - func, FF
     - 138.6
     - -1.8
     - 2 (hold)
     - 134.8
     - 2.0
   * - shift, SS
     - 6,467.7
     - 11.4
     - 0
     - 6,470.6
     - 11.4
   * - shift, FF
     - 6,685.4
     - -1.8
     - 2 (hold)
     - 6,687.5
     - 2.0

Paths across the lane boundary
------------------------------

Worst path of each class over the four lanes, setup at SS and hold at FF,
in ``func``. Arrivals are the clock's at the launching and capturing
registers.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, ps
     - Start and end
     - Hold, ps
     - Start and end
   * - spine into a lane
     - 107.4
     - ``u_ingress.pin_beat[148]`` to ``u_lane1/u_read_engine.link_wait1``
     - -1.8
     - port ``pdu2_ready`` to ``u_lane2/u_out_port.ready_q``
   * - lane into the spine
     - 67.7
     - ``u_lane0/u_out_port.shown_valid_q`` to port ``pdu0_pad[7]``
     - 30.4
     - ``u_lane2/u_grant_queue.front_side[0][3]`` to ``u_segmenter.hq_age[21]``
   * - lane to another lane
     - 105.4
     - ``u_lane1/u_read_engine.request[9]`` to ``u_lane2/clockgate$_4/ENA``
     - 93.3
     - ``u_lane0`` ring stop to ``u_lane1`` ring stop (``ring_clk``)
   * - lane, spine and back
     - 152.5
     - ``u_lane1/u_read_engine.request[8]`` to ``u_lane1/u_read_engine.spare[18]``
     - 201.4
     - ``u_lane2/u_read_engine.link_req_valid`` to ``u_lane2/u_read_engine.link_wait1``
   * - within a lane
     - 117.2
     - ``u_job_table.waiting`` to itself, every lane
     - 4.3
     - ``u_job_table.context_table[5][57]`` to ``[10][57]`` (scan input), every lane

Inside the lanes flat timing agrees with the lane alone. A scratch session
of the lane by itself with its own constraints gave 117.19 ps for the worst
register-to-register setup path, and the lane's sign-off gave 4.28 ps of
hold at FF, the same paths as above. The lane's sign-off worst setup
(69.8 ps) runs from the port ``rd_req_ready`` to ``clockgate$_4/ENA``, and
flat timing replaces that port's budget by the spine's real path (105.4 ps,
the lane-to-lane row).

Hold miss on ``pdu2_ready`` and ``pdu3_ready``
----------------------------------------------

Both misses run from a die input with no minimum input delay straight into
the east pair of lanes, the mirrored ones, and end at
``u_out_port.ready_q``:

.. code-block:: text

   pdu2_ready -> u_lane2/u_out_port.ready_q$_SDFF_PP0_/D -1.834976
   pdu3_ready -> u_lane3/u_out_port.ready_q$_SDFF_PP0_/D -1.420089

The lane's fast view is not at fault: taken back to the lane's pin, the
flat path needs about 78 ps of hold after the lane's clock pin, against
the view's 77.6 ps. The cause is the reference of the input delay. Port budgets count
from the mean clock arrival at the registers, and in the flat design that
mean includes the lanes' 24,688 registers, which arrive earlier than the
spine's. At FF the mean is 231.4 ps flat and 235.1 ps over the spine's
registers alone, so every input's launch moves about 3.6 ps earlier (215.7
ps against 219.3 ps in the top's own report). ``pdu0_ready`` and
``pdu1_ready`` have a hold buffer at the top (20.2 and 24.6 ps of slack)
and do not miss. The top's own run already left the other two ports at 2.0
and 2.4 ps, under its 5 ps hold margin.

We have not fixed it, because neither the lanes nor the top are ours to
change here. A hold buffer on ``pdu2_ready`` and ``pdu3_ready`` at the top,
as on the other two ports, covers both readings of the mean, and so does
about 5 ps more on the lane's ``pdu_ready`` input, as the plan wants hold
across a lane boundary repaired on the lane side.

Clock figures
-------------

Clock ``clk`` in ``func``, rising edge, with the constraints' derates: late
arrivals at SS and early ones at FF. A tap's arrival is read at the first
cell that it feeds (the lane's ``clkbuf_0_clk``, and the root buffer of
the spine's tree), and the taps were found from the netlist: the net at each
lane's ``clk`` pin, and for the spine the one branch that all its clock pins
leave the H-tree by, down to the net that feeds its tree. Insertion and
skew count every register on ``clk`` of both levels (36,059). The 22 SRAM
clock pins are listed apart and left out, because the plan puts them about
40 ps ahead of the registers beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS, ps
     - FF, ps
     - Limit, ps
     - Verdict
   * - taps ``u_lane0``, ``u_lane1``, ``u_lane2``, ``u_lane3``, spine
     - 172.0, 172.8, 169.1, 168.8, 165.6
     - 116.9, 117.5, 114.5, 114.2, 109.9
     -
     -
   * - tap spread
     - 7.2
     - 7.6
     - 15
     - PASS
   * - insertion delay, least and most
     - 343.2 to 390.1
     - 202.9 to 232.4
     - 595
     - PASS
   * - skew (latest minus earliest register)
     - 47.0
     - 29.4
     - 100
     - PASS
   * - SRAM clock pins
     - 286.7 to 365.5
     - 185.9 to 223.3
     -
     -

The timer's own ``report_clock_latency`` gave the same latest arrival
(390.13 ps at SS) but 140.5 ps of skew, because it sets early against late
arrivals and counts the SRAM pins. The spine tap arrives 3 to 8 ps before
the lanes' taps, within the spread.

Checks on bad inputs
--------------------

``make -f tools/flat.mk flat-bad TOP_FINAL=build/flat/top_final`` ran each
check on a broken copy of F1's inputs, and each failed as it must:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message
   * - lane SPEF missing
     - ``FAIL missing input 'build/flat/bad/missing.spef'``
   * - top SPEF cut after ten nets
     - ``FAIL 72094 loaded drivers lack parasitics``
   * - one SRAM renamed to a cell with no Liberty
     - ``FAIL 1 black boxes after linking``
   * - ``htree_tap_u_lane2`` taken out, ``u_lane2/clk`` on the arm's net
     - ``FAIL 1 clock figures over their limits`` (tap spread 40.2 ps)

Before the routed top existed, the scripts were tried on the placed top
with no top parasitics and ideal clocks, and on the top after its clock
tree with placement estimates. Neither result stands for the design, and
neither is listed here.

Not checked
-----------

- The top's parasitics are our own extraction of the routed database with
  the kit's rules and the LEF's via resistance, not the sign-off's. Once the
  top's sign-off has written its outputs, ``tools/flat.mk`` reads them
  instead, and F1 should be run again.
- Couplings are grounded, so crosstalk is not timed.
- ``ring_clk`` has no clock figures, and the clock figures were taken in
  ``func`` only (``shift`` uses the same tree).
- The copy without ``htree_tap_u_lane2`` was timed with F1's top SPEF,
  which lacks the moved pin, so its figures are rough. In an ordinary run
  ``tools/flat.mk`` fails on the timer's warnings about such a SPEF.
- Flat and lane-alone timing were compared on the worst paths only.
