Protocol models
===============

We check the reservation, segmentation and retire protocol of the spine in two
small Murphi models under ``model/murphi``. ``make -C model/murphi`` generates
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
   * - ports and lanes, bearers, bearer table entries
     - 2, 2, 1
   * - grant queue a lane, job entries a lane
     - 2, 1
   * - SDU span, SDUs in a run, grants in a run
     - 3 virtual bytes, 2, 2
   * - fill on a miss
     - 2 cycles (write back, then read the row)

It contains the port registers with ready, the rotating arbiter taking up to
two grants a cycle, the lookup stage and the reservation loop as separate
stages, the bearer table entry with fill and eviction to the context rows,
pinning, the ingress first beat and credit, the grant queues with age stamps
kept relative to the oldest, the segmenter's oldest-eligible head selection
and the lane job credits. It checks reservation order at the segmenter, that
a loop request still finds its entry, that ``avail`` plus the bytes reserved
and not served equals the queued bytes of every bearer, wherever its state
lies, and the budget bound.

What the models leave out
-------------------------

- Widths and values: lengths are in units of one or two, so offsets past the
  second byte of a header, the 14-bit and 16-bit fields and all wrap-around
  of reservation numbers (kept relative to the next to serve) and age stamps
  are not checked.
- Timing: the message model has no latencies. The pipeline model has the
  two-cycle fill but no skid buffers, grant queue bypass or segmenter and lane
  pipelines.
- Data: payload bytes, SN and SO values and the subPDU format are not
  modelled. The free list is a set of free blocks, not a linked list.
- Configure is not modelled, because with the refusal rule it touches only
  an empty bearer.
- The pipeline model leaves out SDU boundaries, blocks and the retire table,
  which the message model covers.

Runs
----

All runs are on four threads with ``--deadlock-detection stuck``.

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
     - 78 s
   * - ``negative_serve_any``
     - violation, as expected
     - 3,154
     - 10,049
     - under 1 s
   * - ``negative_retire_early``
     - violation, as expected
     - 108,538
     - 442,813
     - 2 s
   * - ``pipeline``
     - no error
     - 132,108
     - 79,264,800
     - 93 s

The whole ``make`` run took 4 min 50 s. The pipeline model has no progress
check yet. Its cycle rule is always enabled, so stuck-state detection cannot
fire, and rumur's ``liveness`` proof pass did not end within the limit. With
the reservation-number rule cleared, the pipeline model at two grants finds
no violation, because a lane needs an earlier grant to fill its job table.
Three grants reach that case, but that run passed 500,000 states without
ending in five minutes, so the pipeline model has no negative run.

Findings and decisions
----------------------

- Both negative runs fail at once. Serving any head with job space, without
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
