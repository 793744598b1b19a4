Scan shift of both levels
=========================

We traced the scan chains of the routed lane and of the routed top, and
flushed every chain in a gate-level shift bench. The lane is the sign-off's
netlist export of the routed lane, traced again from the routed DEF. The
top is the netlist that the top's route wrote, with the lanes' own netlist
in each lane box, traced again from the routed DEF. Before the top's route
finished, the same runs were made on netlists written from its placement
and from its global route.

The bench holds ``scan_en``, ``test_mode``, ``rst_n`` and ``ring_rst_n`` at 1,
as the ``shift`` mode's case analysis does, and every other input at 0. Both
clocks run at 10 ns, ``ring_clk`` 2.5 ns behind ``clk``. Each chain gets a
flush of zeros, a walking one and an alternating pattern, each as long as the
longest chain plus 8, then 256 pseudo-random bits. Every bit at a scan output
after the chain's length in shifts is compared with the bit shifted in, inverted
when the chain's length is odd, as the chain table gives. The simulator runs
four-state from X with the kit's cell models, and the lane run takes a few
seconds.

Lane
----

The lane passes. Its 6,237 scan flops are in three chains, none crosses
between the clocks and none ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Output
     - Walking one after, shifts
     - Bits checked
     - Mismatches
   * - 0
     - ``clk``
     - 3,086
     - as shifted in
     - 3,086
     - 9,538
     - 0
   * - 1
     - ``clk``
     - 3,086
     - as shifted in
     - 3,086
     - 9,538
     - 0
   * - 2
     - ``ring_clk``
     - 65
     - inverted
     - 65
     - 9,538
     - 0

Top
---

The chain tables of the top's netlist and DEF agree: 16 chains and 36,344
scan flops, with chains 0 to 11 running through the lanes and chains 12 to 15
in the spine (3,778, 3,778, 3,777 and 63 flops). The twelve lane chains and
spine chain 15 shift correctly, but chains 12 to 14 never flush:

::

   12    3778                 -1         11614       11614
   13    3778                 -1         11614       11614
   14    3777                 -1         11614       11614
   15      63                 63         11614           0
   FATAL: tb/scan_shift/scan_shifter.sv:91: SCAN SHIFT FAIL: 3 of 16 chains

Cause
~~~~~

Every one of the spine's clock gates has its test enable on a tie-low
cell. The top's scan step swaps the flops and stitches the chains, but
unlike the lane's scan swap it leaves the gates' test enables where
synthesis tied them. In chains 12 to 14, 4,281 of the 11,333 flops are
behind a gate, so they shift only while their functional enable happens to
be 1. In the bench those enables start at X, the gated clocks stay X and
the three chains never flush. Chain 15 has no gated flop.

A copy of each netlist with every gate's test enable moved to ``scan_en``
passes all 16 chains, so the gates are the only fault found, and the clock
tree and the hold buffers of the later stages left the chains whole.

.. list-table::
   :header-rows: 1

   * - Top netlist
     - Clock gates, test enable tied low
     - Chains passing
     - Chains passing, gates on ``scan_en`` (copy)
   * - placed (``6_detail_place``)
     - 665
     - 13 of 16
     - 16 of 16
   * - global route (``8_grt``)
     - 704
     - 13 of 16
     - 16 of 16
   * - routed (``final``)
     - 701
     - 13 of 16
     - 16 of 16

In each failing run chains 12 to 14 had all 11,614 checked bits wrong. The
fix belongs in the top's scan step, which must connect each clock gate's
test enable to ``scan_en`` as the lane's does, followed by a new placement
and route. It is not made here.

Bad inputs
----------

The chain extractor and the bench were each run on two copies of the lane
netlist: one with the scan input of chain 1's middle flop tied low, one with
the scan inputs of chain 0's flops 1,544 and 1,545 swapped. The bench kept
the good lane's table. Both checks refused both copies:

::

   scan chains: FAIL chain 1: broken before u_grant_queue.side[52][32]$_DFFE_PP_: tied to 1'b0
   scan chains: FAIL 1 scan flops are in no chain, such as u_stage_buf.frames[5][24]$_DFFE_PP_
       1    3086                 -1          9538        7862
       0    3086               3085          9538        6342
   FATAL: tb/scan_shift/scan_shifter.sv:91: SCAN SHIFT FAIL: 1 of 3 chains

The extractor also accepted a small netlist with a lockup latch between a
``clk`` and a ``ring_clk`` flop, and refused one without the latch and one
whose chain ends on a synchronizer's first stage.

The sign-off's two-state simulator was also run on the lane. With the kit's
zero-delay flop outputs, data raced through the clock tree's buffers there,
and the walking one crossed each lane chain in about half its length (1,544
shifts for 3,086 flops). The cell model copies therefore give every flop and
latch output 20 ps, with which that simulator also passed the lane.

Not checked
-----------

- The top in the two-state simulator.
- Capture, and shift timing, because the models have no delays beyond the
  20 ps above. Timing of the ``shift`` mode is the sign-off's.
- Crossings in ``shift``, which the sign-off does not search. The lane's
  synchronizer stages are in its chains, but each takes its scan input from
  a flop of its own clock.
