Montbretia-RLC plan
===================

Montbretia-RLC is the downlink RLC segmentation array of a 5G DU SoC, in
ASAP7 at 1.0 GHz. A spine receives SDUs from the PDCP DMA and cell grants from
the MAC scheduler, reserves for each grant a byte range of its bearer's queue,
and cuts the range into pieces for four identical lane partitions. Each lane
reads its pieces from the payload banks, prepends the MAC subheader and RLC
header, and streams subPDUs out on its own 128-bit port. Configuration uses a
16-bit register ring on its own 200 MHz clock. What is seen at the ports and
registers is specified in the interface note; this note covers structure,
floorplan, clocking, sizes and budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cell estimate
     - Memories
   * - top, whose own logic is the spine
     - ``rlc_array``
     - 1
     - 18,000
     - 8 x ``fakeram_256x128``, ``fakeram_256x64``, ``fakeram7_2048x39``
   * - lane partition, hardened
     - ``rlc_lane``
     - ``u_lane0`` to ``u_lane3``
     - 24,000
     - 2 x ``fakeram7_128x64``, ``fakeram7_64x28``

Clocks are ``clk`` (1.0 ns) and ``ring_clk`` (5.0 ns, asynchronous). Modes are
``func`` and ``shift``. In ``shift`` both clocks run at 10 ns with ``scan_en``
and ``test_mode`` at 1. The two resets are synchronized once, in the spine's
south band, and reach the lanes as synchronous resets.

Data flow
---------

Payload is held in 256 blocks of 128 bytes. Block *b* is row *b* of all eight
banks and beat *k* of a block lies in bank *k*, so a sequential read walks
the banks in turn, across block boundaries too. An SDU starts on a block
boundary and occupies a chain of whole blocks, linked in a 256 x 8-bit table
in flops, and free blocks form a list through the same table. Each bearer
owns a ring of eight descriptor slots at address {bearer, slot}, of which
seven are usable.

The spine units, in flow order:

- ``grant_in`` registers the four grant ports at the north edge, with a
  two-entry skid and ready from a flop.
- ``resv_arbiter`` takes up to two grants a cycle, looks their bearers up in
  the active-bearer table (``abt``) one stage ahead, and in one cycle computes
  both lengths in order, writes ``avail`` back and forwards it to the next
  cycle. Each reservation goes to its lane's grant queue with the bearer's
  reservation number and an array-wide age stamp.
- ``abt`` holds the 16 bearers in use with every field that changes. The
  context table is its backing store, filled on a miss and written back on
  eviction. An entry with an SDU being received, a walk in progress or a
  flush that can run is pinned. An entry held only by pending reservations,
  also one whose flush waits for them, is evicted when no other victim
  exists, and its reservation counters and flush flag are parked (see
  `Parked bearers`_).
- ``segmenter`` serves lane queue heads. A head is eligible when its lane has
  a free job entry and its reservation number is its bearer's next, and the
  oldest eligible head is served. It walks the bearer's SDUs from the cursor
  and sends one piece per SDU or segment, and computes the padding that goes
  with the grant's last piece.
- ``ingress`` takes SDUs into free blocks and, when the last beat's bank
  write is granted, writes the descriptor and credits ``avail``.
- ``retire`` frees an SDU's chain with one link write once every lane that
  got one of its pieces has retired all pieces sent to it up to the moment
  the cursor passed the SDU.
- ``link_table`` has one shared read port for the lanes and ingress, a second
  for the segmenter's current-block walk, and writes for ingress and retire.
- ``bank_arb`` gives each bank one access a cycle, lanes first with rotating
  priority, ingress after four refusals in a row.
- ``xbar`` selects each lane's read data in two registered stages, 4:1 in
  each bank group and 2:1 at the lane's edge.
- ``ring_stop`` and ``cfg`` hold the ring registers and carry bearer commands
  to ``clk`` by a four-phase handshake with held data.

The lane units: ``grant_queue`` (64 reservations in the 64x28 macro, with
budget, reservation number and age in flops beside it), ``job_table``
(``JOBS`` pieces), ``read_engine`` (one bank request a cycle in piece order,
next-block lookup one block ahead), ``aligner`` and ``header_gen`` (byte
rotate, header merge), ``out_port`` (registered ready), ``stage_buf`` (the two
128x64 macros at one address, written only while the output is stalled and
read only while draining, with framing in a flop FIFO) and ``ring_stop``.

Ordering and ownership rules
----------------------------

These rules came out of the design review and the protocol models, and the
RTL of both levels must keep them.

- The ranges of one bearer are served in reservation order. The bearer table
  numbers reservations per bearer with nine bits, so that 256 outstanding
  reservations are told from none, and a head is served only when its number is next.
- A lane retires its pieces in the order they were sent, one a cycle at most.
  A piece with payload retires when its last beat has arrived, and a piece
  without payload when every earlier piece has retired. Each retirement also
  returns one job credit to the spine.
- A block chain is freed only through the retire table, and only after the
  cursor has passed the SDU.
- The cursor's current block is kept with the bearer, so no grant walks a
  chain before its first bank request.
- A flush waits for the bearer's reservations with data and for a
  current-block walk in progress, and grants for a bearer with a flush
  pending reserve nothing. A late walk result would otherwise overwrite the
  current block of the SDU after the flush. The waiting flush is a flag of
  the bearer, not a pin, so its entry can be parked with the flag. Once no
  reservation with data and no walk is left, the flush can run and pins its
  entry until it completes. A flushing entry is therefore never evicted as
  idle, because that would drop its flag.
- A bearer table entry is pinned from the moment a request for it passes the
  lookup stage until its loop stage has written it back, and an ingress
  first beat is not taken while a fill or eviction runs. Otherwise an
  eviction can start under a request in flight.
- An entry is parked only in a cycle in which none of its counters, its lane
  counts or its ``avail`` changes, and a bearer is never installed twice.
- Every place keeps a lane mask equal to its nonzero lane counts, and the
  arbiter never gives a lane a new holding past its share (see `Parked
  bearers`_). ``abt`` and ``resv_arbiter`` assert these rules.

Parked bearers
--------------

A bearer table place is one of the 16 entries or one of the two parking
slots. Every bearer with an unserved reservation holds a place, and a lane
whose output is held keeps up to 64 reservations, which can name 64 bearers.
When a fill finds no free or idle entry, it may evict an entry that only
pending reservations hold. Its row and descriptor are written back as on any
eviction, and its reservation counters (next number, next served and
reservations with data, eight bits each), its lane counts and its flush flag
go into a slot. A later fill of that bearer, from a grant, an SDU, a flush
command or the segmenter, takes them back.

- A bearer whose reservation stands at a lane's queue head is never parked.
  When a head's bearer is parked and its lane has a job credit, the
  segmenter asks for the bearer, and its fill comes before the others.
- A fill of a parked bearer, from any source, empties its slot in the cycle
  it starts, so its own victim can park there. Only a fill of a bearer that
  is neither resident nor parked can wait for a slot to empty.
- A flushing entry held only by reservations is parked like any other,
  unless its flush can already run. The refilled entry gets its flush flag
  back, and the flush runs once the bearer is resident, its reservations
  with data are served and no walk is pending. While it is parked, nothing
  of the bearer can be served, so the flush cannot end early.
- An entry with all 256 possible reservations outstanding is not parked,
  since the slots keep eight bits of each counter.
- The slots are cleared by the core reset, with the entries.
- A configure command is refused for a parked bearer, as for any bearer with
  reservations pending. A read command shows the written-back row, with the
  slot's flush flag and the held bit set (interface note, Configuration ring).

Parking alone leaves two faults. With eighteen bearers held by a held lane,
a grant or SDU of any other bearer finds no victim, and since a miss holds
the arbiter, every grant port stops. And with every entry pinned by a flush
that waits behind a parked bearer's head, the segmenter's fill for that
bearer found no victim (pipeline model, flush deadlock). The second is fixed
above, because a waiting flush no longer pins. The first is fixed by a share per
lane.

Lane share
~~~~~~~~~~

Each place keeps a count per lane of the unserved reservations of its
bearer (seven bits, up to 64). The loop stage raises lane *p*'s count when
it reserves for port *p*, and the segmenter lowers it when it serves lane
*p*'s head. Both change the count in place, as they do the reservation
counters, so a raise and a lower in one cycle leave it unchanged and
back-to-back grants need no forwarding. While a fill carries a parked
bearer's counts from its slot to an entry, the fill engine counts as the
place. Bit *p* of the place's lane mask is set while the count is
nonzero, and the holdings *H(p)* of lane *p* are the places whose mask has
bit *p*. A flushing entry keeps the counts of every lane that holds its
reservations, so it counts against each of them.

Every lane has a guaranteed share of *G* = 2 holdings, and the lanes borrow
beyond it from a common pool. The arbiter takes a grant on port *p* only if
afterwards *H(p)* stays at or below *G*, or the sum over the lanes of
max(*G*, *H(p)*) stays at or below 17. Otherwise port *p* waits, and the
arbiter serves the other ports and ingress. A grant already accepted into
port *p*'s registers waits there, and the rotation passes over it. A served reservation only lowers
a count, and a grant within the guarantee leaves the sum unchanged, so the
sum is at most 17 in every cycle. We count places as follows.

- A used place has a nonzero mask, so the places in use *U* are at most the
  sum of *H(p)*.
- A grant of a lane under its guarantee sees *U* at most 17 - *G* plus
  *G* - 1, which is 16, and a borrowing grant sees a sum of at most 16
  before it. Every grant that the share lets through therefore meets *U* of
  16 or less.
- With *U* at most 16 a fill finds a victim. At most one entry is pinned by
  an SDU in flight without a place. If fewer than 15 entries hold places,
  an entry is free or idle. With 15 or 16, at least one slot is empty, and
  at most four entries stand at a queue head, so an entry can be parked.
- *U* never exceeds 17. An SDU's first beat is the only SDU in flight, so
  its fill finds a free entry or, with 16 entries in use, at most one slot
  taken and a parkable entry.
- The segmenter's fill of a parked head's bearer empties that slot, and
  among the 16 entries at most three other heads and one SDU stand, so it
  always finds a victim now that flushing entries park.

A held lane therefore holds at most *G* + 9 = 11 places, and every other
lane can always take new holdings up to *G*, also when further lanes wait
behind the held one. The check is computed a cycle ahead from registered
counts, outside the reservation loop. It counts every grant in the lookup
and loop stages as a new holding, and it leaves room for the grants taken in
the cycle where it is used (one a port, two in all).

The pool counts holdings, not places, so a bearer with reservations in two
lanes uses two units. A fixed split of four a lane (*G* = 4, a pool of one)
would cap every lane at five bearers with reservations outstanding. With *G*
= 2 one lane alone can hold ten (the bound of eleven less the room kept for
a second grant in the same cycle), and the mixed workload is measured with
the rule in place (run record, Flush deadlock and the lane share).

Some limits remain. An entry with 256 reservations of one bearer outstanding
is not parked, which the share does not count (design review P1). A lane
whose queue head is a later reservation of a bearer that the held lane holds
waits with it, and the ingress limits of seven SDUs a bearer and of free
blocks stay (interface note, Outcomes where requests meet). The table keeps
two slots, since the share needs no more.

Access budgets
--------------

Each SDU costs one descriptor write (ingress) and one descriptor read
(segmenter). Eviction of a bearer whose cursor lies inside an SDU adds one
write, and a fill one read. At 0.9 beat a lane a cycle the lanes read 3.6
beats a cycle, so with a mean SDU of *S* beats the list sees 7.2 / *S*
accesses a cycle, which fits one a cycle for *S* of 7.2 beats (115 bytes) and
more. With 64-byte SDUs alone the segmenter and the descriptor list bound the
array to about 0.6 beat a lane a cycle, and the ``small`` run reports that
figure.

The eight banks give eight accesses a cycle. The lanes use 3.6 at full rate
and ingress at most one, so the banks are about 58% busy, and a lane refused
at a piece start loses about half a cycle. The link table's shared read port
sees one lookup for every eight beats a lane reads and one free-list pop for
every eight beats ingress writes, about 0.58 a cycle. The grant queue sees a
write a reservation and a read a head, and the context table only fills and
write-backs.

Ingress takes at most one beat a cycle, so the lanes' 3.6 beats a cycle can
only be a burst rate, served from the queues that were filled earlier in the
slot. The 32 KB of payload hold the mixed workload's 24 KB with room for
ingress to go on writing.

Throughput
----------

A lane streams one beat a cycle once it has pieces and its bank sequence
is offset from the other lanes'. The workload measures the rate only while
all four lanes hold a grant, and each refill of a lane costs the whole
latency from grant port to first beat. That latency is the largest loss.
At 7a3007d it takes 4.4% of the slot workload's window, against 1.3% for
bank refusals and under 0.7% for each other cause, and the rate is 0.927
over seeds 1 to 8 (lowest seed 0.917). A reservation that finds its grant
queue empty therefore goes straight to the head registers, and the aligner
rotates the bank beat as it arrives, which took one cycle each off the
latency. With 64-byte SDUs the segmenter, one piece a cycle for four lanes,
is the limit (0.718).

A loss monitor bound into the testbench (``tb/perf/loss.f``) charges every
lost cycle of each lane to one cause and must agree with the testbench's
own window and beat count (run record, Lane throughput by cause of loss). A change meant to
raise the rate is judged on its table summed over seeds, because single
seeds move by several points when any timing changes.

Latency budget
--------------

From a lone grant's acceptance at the pin to its first output beat, in
cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - grant port register
     - 1
   * - bearer table lookup (+2 on a miss)
     - 1
   * - reservation loop
     - 1
   * - grant queue bypass
     - 1
   * - segmenter
     - 3
   * - piece into the lane
     - 1
   * - bank request
     - 1
   * - SRAM
     - 1
   * - crossbar
     - 2
   * - align and header
     - 1
   * - output register
     - 1
   * - total (limit 20)
     - 14, or 16 with a miss

The output register's beat is taken at the edge after it is loaded, so the
testbench, which counts from the edge that accepts the grant to the edge
that takes the first beat, reads one cycle more (15). The interface note
gives that figure as a bound.

Sizes
-----

The first synthesis at 1.0 GHz (LVT and SLVT at SS, registers kept, clock
gates inferred) set the sizes below. ``JOBS`` moves the lane's size most,
and it was set to 12, the end of the accepted range that comes nearest the
lane's estimate. The lane still lands near 60% of its 24,000-cell estimate
and the spine near three times its 18,000, with no function added or cut.
The figures and their runs are in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Estimate
   * - lane, ``JOBS`` = 8 (first synthesis)
     - 13,333
     - 5,701
     - 24,000
   * - lane, ``JOBS`` = 12
     - 14,399
     - 6,237
     - 24,000
   * - lane, ``JOBS`` = 12, shorter grant latency (7a3007d)
     - 14,185
     - 6,100
     - 24,000
   * - spine, lanes and SRAMs as boxes
     - 53,692
     - 11,484
     - 18,000
   * - spine with the lane share and parked flush (b820c88)
     - 56,715
     - 12,131
     - 18,000

Most of the spine's registers are tables that the plan fixes: the bearer
table (about 2,700 flops), the link table (2,048), the retire table, the
read-data holding registers of the macro wrappers (about 1,100) and the
first crossbar stage (1,024).

Both levels are sized for 54% utilization, measured on the routed layout
as standard-cell area (taps and fill aside) over the core less the SRAMs,
the lanes and their 1.08 um halos.

- The lane's routed cells come to 1.19 times its synthesized scan netlist.
  With 961 um2 of halos, the outline is 125.28 um high (a multiple of
  2.16 um) and, from the netlist of 7a3007d, 60.912 um wide (a multiple of
  0.432 um), so that rows and the M3 to M5 tracks fit whole. The width
  follows the netlist, and the lane of 50b2d60 was 61.776 um wide.
- The routed spine comes to 1.197 times its synthesized netlist with scan
  flops, as at RTL freeze (10,498 over 8,770 um2). On 3c4b073 the spine
  synthesizes to 8,671 um2, 9,555 um2 with scan flops, so it is expected at
  11,437 um2 routed and needs 21,180 um2 of free core. With 17,643 um2 of
  SRAMs and 32,152 um2 of lanes, each with its halo, the core is 266.41 um
  square by area. Rounded up to whole rows with its margins, the die is
  268.65 um square (72,173 um2), under the specification's goal of
  72,500 um2. The floorplan generator stops at the largest whole row under
  the goal, 269.19 um, if the area ever asks for more. The floorplan
  expects the spine at 53.9%, and it routed at 53.5% (T16).
- Two stacked lanes with 6.21 um under each for its south-edge wires need
  262.98 um of height, and two lanes, their side strips and halos, the
  second crossbar stage and the SRAM row 253.67 um of width, both within
  the core.

Floorplan
---------

The outline is square. The lanes sit two by two around a vertical spine:
``u_lane0`` north-west and ``u_lane1`` south-west in R0, ``u_lane2`` north-east
and ``u_lane3`` south-east mirrored (MY), so every lane's spine-side pins face
the spine and its output pins face its die edge. Channels between lanes and
spine, and between stacked lanes, are at most 12 um.

- North band of the spine: grant and ingress registers under their pins,
  ``resv_arbiter``, ``abt``, ``segmenter`` and ``link_table``. The context
  SRAM stands at the segmenter's end of the band, over the west group's
  outer column and centred in the band's height, with its pins toward the
  band. On the centre line it sat under the band's east-west wires, which
  cross an SRAM only on M6.
- The descriptor strip (20.3 x 166.6 um) on the spine's centre line below the
  north band, pins facing the segmenter's side.
- Banks in two groups of four, west and east of the strip. Each group is two
  columns of two banks facing a shared channel with the bank registers and
  the first crossbar stage. All fakeram pins lie on the macro's left edge,
  so one column of each group is mirrored. The second crossbar stage sits at
  the spine's west and east edges beside each lane's ``rd_`` pins.
- South band: reset synchronizers, ring stop, scan and ring pins, and the
  clock root.
- In a lane: the staging buffers and grant queue on the spine side, aligner
  and ``out_port`` toward the die edge.

A 2.16 um strip of rows lies between the core's side and each lane for the
buffers of the lane's outputs. Under each lane, 6.21 um (three M4 tracks
for each of its 43 south-edge pins) are kept for the wires to those pins,
and the rows under the south lanes carry a soft placement blockage.
Stacked lanes are 9.72 um apart in the floorplan (9.74 um between the
abstracts' edges in T16).

The lane's core stands back from its outline by one row at the north and
south edges and by four sites at the east and west edges, so its rails,
strap ends, via pads and cells lie inside the outline. The lane's abstract
obstructs M1 to M5 over the outline exactly, and the top's router, the
top's sign-off and the hand-off read that one file. Top wires keep a
track's pitch from each lane on M1 to M5 by an obstruction ring, open over
the pins of each edge.

Macros keep orientations N, FN, S and FS. Grant and ingress pins are on the
north edge over the spine, lane outputs on the west (lanes 0 and 1) and east
(lanes 2 and 3) edges, ring and scan pins on the south edge. Lanes route
signals on M2 to M5 with their supply straps on M5 as block pins. The top
routes signals up to M7, and M8 and M9 carry the top's grid.

Clocking
--------

A scripted H-tree on M6 and M7 runs from ``clk`` at the south centre to the
die centre and ends in five taps, one at each lane's ``clk`` pin and one for
the spine. The taps must arrive within 15 ps of each other, insertion delay
is at most 595 ps and skew at most 100 ps, measured flat across both levels.
SRAM clock pins join the register tree after clock tree synthesis, about
40 ps ahead of the register leaves beside them, with address, enable and
write data registered beside each macro. Hold across a lane boundary is
repaired on the lane side. ``ring_clk`` gets an ordinary tree.

The tree is built in this form. The root buffer stands over the ``clk``
pin, and its trunk runs north to the die centre and out to an arm buffer
beside each pair of lanes, midway between their clock pins. Each arm feeds
a tap buffer just outside each lane's pin. The die centre lies on the
descriptor strip, so the spine's tap stands at the nearest free point, in
the west bank channel. It is two buffers behind the trunk like the lanes'
taps, and these two are sized to meet the lanes' taps. The trunk and
branches take double width and spacing on M6 and M7.

The spine's registers hang below its tap in a tree of SLVT buffers. With
LVT buffers the leaves came 225 ps behind the tap, 43 ps after the lanes'
flops behind theirs, and with SLVT about 190 ps. Clock gates stand beside
their registers, and a gate whose registers lie more than 40 um apart is
split into copies, because the tree builder does not balance a gate's net
given to it as a tree of its own. Each SRAM clock pin has a buffer of its
own on the register tree, so that the pin's load slows no register.

Measured flat across both levels on the final layouts (flat run F5 of
``make signoff`` M4, top T16 and lane R8 with their sign-off parasitics;
run F4 of M2 gave the same figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Tap spread (five tree roots)
     - 7.0 ps
     - 8.5 ps
     - 15 ps
   * - Insertion delay, latest register
     - 397.7 ps
     - 232.5 ps
     - 595 ps
   * - Skew over all registers
     - 59.8 ps
     - 31.2 ps
     - 100 ps

Run F3, with the top's own extraction, gave 4.5 ps of tap spread, 398.9 ps
and 60.3 ps at SS.

Scan chains
~~~~~~~~~~~

Chains are stitched by location, one clock to a chain, so no chain crosses
between ``clk`` and ``ring_clk`` and none needs a lockup latch. The SDFH
flop has only QN, and no link holds an inverter, so a chain of *L* flops
returns its input *L* shifts later, inverted when *L* is odd. Each lane's
chains reach the top's ports as chains 3\ *p* to 3\ *p* + 2 through buffers
only. Synchronizer stages stay plain flops at both levels: the four of the
lane's two synchronizers, and the spine's 86 (the six stages of its three
synchronizers, 63 registers that sample held crossing data and 17 that
load from those). A chain that runs through or
ends on a first stage gives the crossing check a path into that stage in
shift mode, which it cannot tell from a functional crossing, and the stages
hold no logic for a test to cover. The longest chains, 3,995 flops, load in
39.95 us at the 10 ns shift clock.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Flops per chain
     - Output
   * - lane
     - 0
     - ``clk``
     - 3,016
     - as shifted in
   * - lane
     - 1
     - ``clk``
     - 3,017
     - inverted
   * - lane
     - 2
     - ``ring_clk``
     - 63
     - inverted
   * - top, lane *p*
     - 3\ *p*, 3\ *p* + 1, 3\ *p* + 2
     - as in the lane
     - as in the lane
     - as in the lane
   * - top, spine
     - 12, 13
     - ``clk``
     - 3,995
     - inverted
   * - top, spine
     - 14
     - ``clk``
     - 3,993
     - inverted
   * - top, spine
     - 15
     - ``ring_clk``
     - 63
     - inverted

The counts are those of the routed lane R8 and the routed top T22, 36,430
scan flops in all, and follow placement. Every clock gate's test enable
must be on ``scan_en``, because a closed gate stops its flops from
shifting.

Port budgets
------------

The top's budgets are the specification's. Delays count from the mean clock
arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports (``func``)
     - Input, ns
     - Output, ns
   * - ``grant*``
     - 0.65
     - 0.65
   * - ``sdu_*``
     - 0.45
     - 0.40
   * - ``pdu*``
     - 0.45
     - 0.40
   * - ``ring_in``, ``ring_out`` (on ``ring_clk``)
     - 2.5
     - 2.5

In ``shift`` every data and scan port has 3.0 ns in and out. The grant ports
leave about 300 ps from pin to the first flop, so grant ready comes from a
flop at the pin.

The lane's budgets follow from the top's and from where the lanes sit. A path
between a spine flop and a lane flop gets 550 ps on the spine side and the
rest, less uncertainty, in the lane. The bank and link arbiters answer a
lane's request in the same cycle, so those requests leave the lane by 250 ps
and the answers arrive 700 ps into the cycle.

.. list-table::
   :header-rows: 1

   * - Lane ports (``func``)
     - Delay, ns
     - Reason
   * - inputs from spine flops (``resv_*``, ``head_pop``, ``job_*``,
       ``rd_valid``, ``link_rsp_*``)
     - 0.55 in
     - flop to flop across the channel
   * - ``rd_data``
     - 0.45 in
     - 2:1 crossbar stage at the lane's edge
   * - ``rd_req_ready``, ``link_req_ready``
     - 0.70 in
     - combinational in the spine
   * - ``head_*``, ``retire``
     - 0.55 out
     - into spine flops
   * - ``rd_req_*``, ``link_req_valid``, ``link_req_block``
     - 0.75 out
     - answered in the same cycle
   * - ``pdu_*``
     - 0.45 out, 0.50 in (``pdu_ready``)
     - top budget plus the wire to the die edge
   * - ``rst_n``
     - 0.50 in
     - synchronous reset from the spine
   * - ``ring_in``, ``ring_out``, ``ring_rst_n`` (on ``ring_clk``)
     - 2.5
     - node to node along the ring, half the period on each side

Power
-----

The static IR-drop limit of 3% is split into 0.5% in a lane and 2.5% at the
top, because the levels' drops add. The estimates are 3 mW for each payload
bank and 1.5 mW for every other macro. The banks alone draw about
1.25 W/mm2 over their groups, so bumps on M9 sit at most 50 um apart over the
bank columns, and each bump is listed as several source points along its pad.
The top's IR check is fed from a 40 um array of 16 um bumps for each supply,
VSS half a pitch off VDD in both directions, with five feed points along
every M9 strap of the pad's net under it.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - core clock at SS, 0.63 V, 100 C
     - 1.0 GHz
   * - uncertainty, setup and hold
     - 30 ps, 10 ps
   * - utilization of partitions and spine
     - 54%
   * - channels between partitions
     - at most 12 um
   * - SLVT share of cells
     - at most 25%
   * - insertion delay, skew, tap spread
     - 595 ps, 100 ps, 15 ps
   * - hold buffers
     - under 8% of cell area in a lane, 10% at the top
   * - static IR drop
     - 0.5% in a lane, 2.5% at the top
   * - grant to first output beat, no contention
     - 20 cycles
   * - mixed-workload rate
     - 0.9 beat a lane a cycle
