Protocol models
===============

We check the reservation, segmentation and retire protocol of the spine in
three small Murphi models under ``model/murphi``. ``make -C model/murphi`` generates
each verifier with rumur, compiles it with ``-O2 -mcx16``, runs it on four
threads under a five-minute limit and fails on any violation, on a run past
the limit, and on a negative run that does not find its expected violation.
Scratch files and logs go to ``build/murphi_work``.

Message model
-------------

``protocol.m`` holds the messages between ingress, the spine, the lanes and
the link table at the smallest size where requests collide.

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
   * - lanes, bearers
     - 2, 2
   * - SDUs in a run, blocks
     - 3, 4 (records are not reused)
   * - descriptor slots a bearer, grant queue a lane, job entries a lane
     - 2, 1, 2
   * - SDU payload, block
     - 1 or 2 units, 1 unit
   * - H, SO, slack (the 8 bytes of the array)
     - 2, 1, 3
   * - budgets
     - 3 (reserves nothing) and 7 (up to 4 bytes, fewer when ``avail`` is low)
   * - grants and flush commands in a run
     - 4 and 1

It contains the grant reservation against ``avail``, the grant queues with
reservation numbers, the segmenter head selection (decision of reservation
order), the cutting of ranges into pieces with header padding and the
look-ahead for ``eog``, the walk of the current block through the link table,
the lane job tables with reads block by block and in-order retire, the retire
table with per-lane counts, the free message that returns a chain, ingress
block allocation and the descriptor write with the credit, and the flush
command. Any head with job space and the bearer's next number may be served,
which covers the oldest-first choice of the RTL.

Every assertion below is an error when it fails, and a message that the
receiving state does not expect (a piece for a full job table, a retire pulse
with nothing outstanding, a free message for an SDU not being freed, a credit
past the descriptor ring) is an assertion too.

- A block is free, owned by one SDU that is received, queued or in the retire
  table, or being freed. It is allocated only when free.
- Every block that a lane reads or a walk follows is owned by the SDU that the
  piece names, and every piece with blocks left names a live SDU.
- A range is served only when its reservation position equals the bearer's
  served position, so ranges are served in reservation order and are
  contiguous.
- The bytes of a grant's subPDUs never exceed its budget, and no subPDU is
  made without payload.
- The current block is the block of the cursor's next payload byte whenever a
  piece is cut.
- The spine's count of outstanding pieces equals the lane's count.

Progress is checked by stuck-state detection on finite runs. The number of
SDUs, grants and flushes is bounded, so every path ends. The rule ``run
ended`` is enabled only in a quiescent state (no reservation, piece, retire
entry, free message or flush pending), so a state without an enabled rule is
a deadlock. Ingress may still wait for blocks in an end state, because only
further grants could free them. Rumur's ``liveness`` property was tried and
dropped, since its proof pass after exploration handled about 50 states a
second on 24 million states.

Pipeline model
--------------

``pipeline.m`` steps the spine one ``clk`` cycle at a time. One rule is one
cycle, and its parameters are that cycle's inputs: a grant on each port, an
ingress event, a retire pulse and a flush command.

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
   * - ports and lanes, bearers, bearer table entries, parking slots
     - 2, 2, 1, 1
   * - grant queue a lane, job entries a lane
     - 2, 1
   * - SDU span, SDUs in a run, grants in a run
     - 3 virtual bytes, 2, 2 (1 and 1 from the held-lane states)
   * - fill on a miss
     - 2 cycles (write back, then read the row)

It contains the port registers with ready, the rotating arbiter taking up to
two grants a cycle, the lookup stage and the reservation loop as separate
stages, the bearer table entry with fill and eviction to the context rows,
pinning, the parking slot, the ingress first beat and credit, the grant queues
with age stamps kept relative to the oldest, the segmenter's oldest-eligible
head selection and the lane job credits. The entry, the slot and the fill
engine also carry a count per lane of the bearer's unserved reservations,
which the loop stage raises and the segmenter lowers.

The context row keeps ``avail``, the queued bytes and the flush flag. The
reservation counters (next number, next served and reservations with data)
live only in the entry, in the parking slot or in the fill engine between the
start and the end of a fill. A fill of a bearer that is neither resident nor
parked starts its counters at zero. A flush pins its entry only once it can
run. While it waits for reservations, the entry can be parked, its flag is
written back with the row, and the next fill of the bearer brings it back.
The RTL keeps the flag in the slot instead, since its row has no spare bit,
and the two are the same at this size. A flush command comes only in a cycle
without other inputs, which keeps a run within the time limit. The entry is evicted when it is free or
idle, or when only pending reservations hold it, none of them stands at a
queue head and the slot is free or belongs to the bearer being filled. A fill
of a parked bearer empties the slot when it starts, and the victim's counters
are parked when it is written back. Fill requests are taken in this order: the
segmenter's request for a parked bearer at a queue head whose lane has a job
credit, then a lookup miss, then an ingress first beat. A request that finds
no victim waits, and a lookup miss holds both requests.

One entry and one slot are enough for every parking case at this size,
because the slot is only ever taken by the one bearer that is not resident.
From reset, though, one entry never parks anything, since every queued
reservation is then the resident bearer's own and one of them stands at a
head. The model therefore has a second set of start states, ``held lane``,
taken from a table of two entries after an SDU of a third bearer has parked
bearer 1. Lane 0 has no job credit and holds a reservation of bearer 0 ahead
of one of bearer 1, bearer 0 is resident and bearer 1 is parked, with both
budgets chosen freely.

With one entry the arbiter takes a second grant in the same cycle only for
the first grant's bearer, because two bearers never fit in one entry and such
a pair would stall for good. The arbiter loop before this change advanced its
own start index as it went and took only one grant a cycle, so two grants in
one cycle were never checked before.

It checks reservation order at the segmenter, both as the reservation number
against the entry's next served and against a ghost count of earlier
reservations of the bearer still queued. It also checks that a loop request
still finds its entry, that ``avail`` plus the bytes reserved and not served
equals the queued bytes of every bearer wherever its state lies, the budget
bound, that the count of reservations with data and the lane counts match
the queues, that no bearer is both resident and parked or being filled and
parked, and that no bearer is parked at a queue head or into a taken slot.

Progress is checked by stuck-state detection. The cycle rule is enabled only
when its inputs change the state, and ``run ended`` is enabled only in a
quiescent state (no grant left, request, reservation, job, fill, open SDU or
flush pending). Runs are finite, so a state where no input leads on and
nothing is quiescent is reported as a deadlock. Computing each rule's
successor twice, once in the guard, about doubles the time a state.

Share model
-----------

``share.m`` checks the lane share of the bearer table (plan, Lane share) by
counting places, with no bytes, numbers or cycles. Its bearers are a
scalarset, so rumur reduces states that differ only in bearer names.

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
   * - lanes, bearers, entries, slots
     - 2, 7, 4, 2
   * - grant queue a lane
     - 3
   * - guarantee a lane, pool (entries + slots - 1)
     - 1, 5

Each bearer is nowhere, in an entry or in a slot. Rules take a grant into a
lane's lookup stage when the share allows it, reserve for a resident bearer,
fill a bearer for a grant, an SDU's first beat or a parked queue head (into a
free entry, or in place of a victim that is idle or is parked), start and end
an SDU, serve a lane's head and drop an idle entry. Any lane can be held for
ever, because no rule has to fire. A victim is never at a queue head, never
pinned by the SDU, and is parked only into an empty slot or the slot that the
fill empties. A grant in the lookup stage counts as a new holding.

The invariants are that every reservation's bearer has a place, that parked
bearers have reservations, that the sum over the lanes of max(guarantee,
holdings) stays within the pool, that a grant taken, a parked head and an
SDU's first beat each find a place, and that a lane below its guarantee is
always let through by the share and finds a place, whatever the other lanes
hold. Four entries is the smallest table in which a full table with one slot
taken still has an entry that is neither at one of the two heads nor pinned.

What the models leave out
-------------------------

- Widths and values: lengths are in units of one or two, so offsets past the
  second byte of a header, the 14-bit and 16-bit fields and all wrap-around
  of reservation numbers (kept relative to the next to serve) and age stamps
  are not checked.
- Timing: the message model has no latencies. The pipeline model has the
  two-cycle fill but no skid buffers, grant queue bypass or segmenter and lane
  pipelines.
- Parking at one entry: the second slot, the choice among several victims, a
  victim whose reservation reaches a head while its fill runs, a fill of a
  parked bearer started by a flush command (the flush input reaches only a
  resident bearer) and the rule that an entry with 256 reservations
  outstanding is not parked (at most four can be outstanding here) are not
  checked in the pipeline model. Parking is reached only from the ``held
  lane`` start states, which stand for a table of two entries. The share
  model covers several victims and both slots, but without timing.
- The share in the pipeline model: with one entry and one slot the pool would
  be a single holding, so the pipeline model has the lane counts but not the
  check. The share model has the check but not the cycle in which it is
  registered, the grants in the loop stage and in the cycle of the check (the
  RTL counts them), reservation order between lanes, flushes, configure and
  the transient pins of lookup, loader and walk.
- Data: payload bytes, SN and SO values and the subPDU format are not
  modelled. The free list is a set of free blocks, not a linked list.
- Configure is not modelled, because with the refusal rule it touches only
  an empty bearer.
- The pipeline model leaves out SDU boundaries, blocks and the retire table,
  which the message model covers.

Runs
----

The runs below were made with ``THREADS=2`` and ``--deadlock-detection
stuck`` (run record, Flush deadlock and the lane share). Counts of
the runs that stop at an error vary by a few hundred states from run to run,
because the threads race to the first error. The pipeline model runs once
from each set of start states (``pipeline_reset`` and ``pipeline_held``),
because both together took 297 s on two threads, and ``pipeline_no_flush``
is the pipeline model with the flush input cleared, which is a stronger
check of progress without flushes.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - ``protocol``
     - no error
     - 7,475,451
     - 36,689,141
     - 159 s
   * - ``pipeline_reset``
     - no error
     - 102,761
     - 29,718,160
     - 233 s
   * - ``pipeline_held``
     - no error
     - 42,702
     - 11,783,706
     - 96 s
   * - ``pipeline_no_flush``
     - no error
     - 35,785
     - 10,043,745
     - 82 s
   * - ``share``
     - no error
     - 82,537
     - 788,206
     - 20 s
   * - ``negative_serve_any``
     - violation, as expected
     - 1,185
     - 3,396
     - 1 s
   * - ``negative_retire_early``
     - violation, as expected
     - 67,741
     - 287,595
     - 1 s
   * - ``negative_parked_from_zero``
     - violation, as expected
     - 3,939
     - 594,881
     - 5 s
   * - ``negative_flush_pins``
     - deadlock, as expected
     - 6,520
     - 870,620
     - 7 s
   * - ``negative_no_share``
     - violation, as expected
     - 25,326
     - 175,443
     - 4 s

The whole ``make -k`` run took 11 min 13 s and passed. The negative run
``parked_from_zero`` clears the flush input too and starts a parked bearer's
numbers at zero after its fill. The refilled bearer then looks idle with a
reservation with data still queued, and the next eviction drops it, or a
range of it is served ahead of an earlier one. Which of the two assertions
fires first depends on the thread race, so the run accepts either.
``flush_pins`` pins a waiting flush's entry again, and ``no_share`` takes
every grant without the share. Rumur's ``liveness`` proof pass was not tried
on these models.

Findings and decisions
----------------------

- The first two negative runs fail at once. Serving any head with job space, without
  the bearer's next number, serves a younger range of a bearer first. Letting
  a piece without payload retire ahead of an earlier piece makes the retire
  table free an SDU whose first piece still has blocks to read.
- A flush must also wait for the walk of the current block to end. Otherwise
  a walk result that arrives after the flush, when a new SDU has become the
  cursor SDU, overwrites the new SDU's current block. The models run the
  flush only when no walk is pending.
- The pipeline model found that an ingress first beat accepted while a fill
  runs can pin an entry that the fill then evicts, so the credit finds no
  entry. The stall that the interface note states (``sdu_tready`` and
  ``grantN_ready`` low while the bearer table fills or evicts an entry) is
  required for this reason and must cover the whole fill.
- A request that has passed lookup and waits for the loop is not a pending
  reservation, so the plan's pinning rule does not protect it from an
  eviction started by the second request of the same cycle. We pin an entry
  for requests in lookup and loop too. The model runs with that rule, and no
  counterexample without it has been produced yet.
- A flush stalled the table for good once a bearer was parked (fixed). The
  ``pipeline`` run ended in a deadlock at depth four from a ``held lane``
  state. Lane 0 retires its piece and bearer 0's reservation is served, so
  bearer 1's reservation is lane 0's head. A grant for bearer 0 passes the
  loop and queues its reservation behind that head, an SDU of bearer 0 is
  received and credited, lane 0 retires again and a flush command for bearer
  0 arrives. The segmenter then asks for parked bearer 1, but the only entry
  is pinned by the flush, the flush waits for bearer 0's reservation, and
  that reservation is behind bearer 1's head. A waiting flush now leaves its
  entry free to park, and the negative run ``flush_pins``, which pins it
  again, finds the same deadlock.
- The share model's negative run ``no_share`` takes every grant. Two lanes
  then hold five bearers (three in lane 0, two in lane 1) with an SDU open on
  a sixth, and a grant for a seventh finds every entry held and both slots
  taken.
- The ``eog`` piece is known when it is cut. A piece ends the grant when the
  bytes left in the range fit in the next SDU's header bytes, because those
  bytes become padding.

Tests for the testbench
-----------------------

Each counterexample below is written as a directed test. Sizes are the
model's, scaled to the array (units become bytes, H = 5, budget 3 stands for
8 and budget 7 for a budget a few bytes over the SDU's span).

``order_any_head``. One bearer holds one SDU of 100 bytes. Port 0 gets a grant
for the bearer that covers the whole SDU, and in the next cycle port 1 gets a
grant for the same bearer with a budget of 8. Lane 0's job table is full when
both reach their queue heads, so only lane 1's head has job space. The
expected output is the SDU on lane 0 and one empty beat with ``pad`` 8 on
lane 1, and lane 1's empty beat must not be produced from a range taken ahead
of lane 0's.

``empty_behind_payload``. One bearer holds one SDU of 256 bytes (two blocks).
Port 1 gets a grant that covers the whole SDU and then a grant with a budget
of 8. Output 1 is held low from the start, so the first piece cannot finish
its reads. The empty piece must not retire before the first piece, the SDU's
two blocks must not be freed, and a new SDU written into the array meanwhile
must not take them. Release the output and check the SDU's bytes.

``fill_against_first_beat``. The bearer table holds bearer A. A grant for
bearer B starts a fill that evicts A. In the next cycle ingress offers the
first beat of an SDU for A. ``sdu_tready`` must stay low until the fill has
ended and A has been filled again, and ``AVAIL`` read over the ring for A and
B must equal their queued bytes afterwards.

``flush_during_walk``. One bearer holds one SDU of 1,500 bytes. A grant of
1,300 bytes is followed at once by a flush of the bearer and, before the
current block walk can end, the last beat of a new SDU for the bearer. The new
SDU's first grant must start at its first block.

``parked_head_flush``. Hold lane 0 and fill every bearer table entry and both
parking slots with bearers that have reservations queued in lane 0, so that a
parked bearer's reservation comes next in lane 0. Queue one more reservation
of each resident bearer behind it, then send a flush command for every
resident bearer and release lane 0. The parked bearer must be filled and its
range served, and every flush must end.
