Flush deadlock and the lane share
=================================

Two faults of the bearer table were open at the RTL freeze. The pipeline
model (``make model``) ended in a deadlock, and a lane held with eighteen or
more bearers stopped every grant port (design review P3, architecture
revision, Isolation of a held lane). Commit b820c88 fixes both in the spine
RTL, and the plan's sections Ordering and ownership rules, Parked bearers and
Lane share give the rules and their counting.

Cause
-----

The ``pipeline`` run reached its deadlock at depth four from a ``held lane``
start state, in which lane 0 has no job credit and queues a reservation of
resident bearer 0 ahead of one of parked bearer 1. The negative run
``flush_pins``, which pins a waiting flush's entry as before, gives the same
trace on the current model::

   Startstate "held lane", budget0: 0, budget1: 0 fired.
   Rule "cycle", g0: 1, g1: 0, event: 0, retire: 1, flush: 0 fired.
   Rule "cycle", g0: 0, g1: 0, event: 0, retire: 0, flush: 1 fired.
   Rule "cycle", g0: 0, g1: 0, event: 1, retire: 0, flush: 0 fired.
   Rule "cycle", g0: 0, g1: 0, event: 3, retire: 1, flush: 0 fired.
   deadlock

Lane 0 retires, so bearer 0's reservation is served and a grant for bearer
0 queues a second one behind bearer 1's, which is now lane 0's head. A flush
of bearer 0 arrives, and an SDU of bearer 0 is received and credited. The
segmenter then asks for parked bearer 1, but the only entry is pinned by the
flush, and the flush waits for bearer 0's reservation behind bearer 1's
head. In the RTL, ``reserved`` excluded every entry with ``flush_q`` set, so
a table full of waiting flushes left the segmenter's fill without a victim.

The second fault is a matter of counting. Each bearer with an unserved
reservation holds one of 18 places (16 entries, 2 slots), and a lookup miss
holds the arbiter until its fill finds a victim. A held lane could fill
every place, and then no grant port and no SDU of another bearer went on.

Fix
---

- A flushing entry held only by reservations is parked like any other, and
  the slot keeps its flush flag. The refilled entry gets the flag back. An
  entry whose flush can run (no reservations with data left) is not parked,
  so that it stays for the segmenter.
- Each entry and slot keeps a seven-bit count per lane of the bearer's
  unserved reservations. The loop stage raises it (``resv_lanes``), the
  segmenter's served range lowers it (``seg_served_lane``), and parking and
  fills carry it with the reservation counters. ``abt`` sums the places
  whose count is nonzero for each lane (``lane_held``), also for a fill in
  flight that carries a parked bearer.
- ``resv_arbiter`` offers a port's grant to the select only when its lane
  stays within a guarantee of two holdings, or when the sum over the lanes
  of max(2, holdings) stays within 17. The sums are registered a cycle
  ahead, with every grant in lookup and loop counted as a new holding. The
  grants taken in the cycle before are added after the register through a
  small selection, and the pool keeps room for two grants of the current
  cycle. The reservation loop is unchanged.
- ``abt`` asserts that the lane counts of every entry and slot add up to its
  outstanding reservations, that the summed shares stay within 17, that no
  bearer is both resident and parked, and that a plain eviction drops no
  lane count.

Model runs
----------

The runs after the fix are at commit b1caa66 on two threads (``make -C
model/murphi -k THREADS=2``), whose limit is 300 s a run, and the whole
``make -k`` took 11 min 13 s and passed. The figures before the fix are the
protocol models note's, at 506144b on four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``protocol``
     - no error, 7,475,451 states
     - no error, 7,475,451 states, 159 s
   * - ``pipeline``
     - deadlock at depth four, 9,247 states
     - split by start states, below
   * - ``pipeline_reset``
     - not run
     - no error, 102,761 states, 233 s
   * - ``pipeline_held``
     - not run
     - no error, 42,702 states, 96 s
   * - ``pipeline_no_flush``
     - no error, 35,785 states
     - no error, 35,785 states, 82 s
   * - ``share``
     - not present
     - no error, 82,537 states, 20 s
   * - negative runs
     - 3 of 3 fail as expected
     - 5 of 5 fail as expected (two new: ``flush_pins``, ``no_share``)

The whole model in one run from both sets of start states took 297 s on
two threads (134,505 states), too close to the limit, so ``make model`` now
runs it once from each set. The ``parked_from_zero`` negative run on two
threads reports a range served ahead of an earlier reservation before the
eviction's assertion fires, so the Makefile accepts either message for it.

Bench
-----

The existing bench at its last commit (c573bb7) was built twice with
Verilator, on the RTL of 506144b and of b820c88, and run from the
repository root. Every listed test ran on seeds 1 to 4, and ``workload`` on
seeds 1 to 8 (``resets`` with ``+verilator+rand+reset+2
+verilator+seed+7``).

.. list-table::
   :header-rows: 1

   * - Test
     - Before
     - After
   * - workload (seeds 1 to 8)
     - 8 of 8
     - 8 of 8
   * - latency, backpressure, stall, small, segment, order, flush, wrap,
       ring, resets
     - 40 of 40
     - 40 of 40
   * - bearers
     - 4 of 4
     - 0 of 4 (missed, below)

.. list-table::
   :header-rows: 1

   * - Seed
     - ``lane_beats_per_cycle`` before
     - after
     - ``small_lane_beats_per_cycle`` before
     - after
   * - 1
     - 0.914
     - 0.914
     - 0.704
     - 0.700
   * - 2
     - 0.874
     - 0.874
     - 0.733
     - 0.731
   * - 3
     - 0.920
     - 0.920
     - 0.736
     - 0.722
   * - 4
     - 0.865
     - 0.865
     - 0.732
     - 0.712
   * - 5
     - 0.900
     - 0.900
     -
     -
   * - 6
     - 0.836
     - 0.836
     -
     -
   * - 7
     - 0.939
     - 0.939
     -
     -
   * - 8
     - 0.865
     - 0.865
     -
     -

The mixed workload's figures and its ``ingress_beats_per_cycle`` (0.556 to
0.779) are the same to the last digit on every seed. The workload of
64-byte SDUs loses up to 2.7% (seed 4). A copy of b820c88 with the pool set
to 99, so that the share never holds a port back, gives 0.704, 0.733, 0.741
and 0.741 on seeds 1 to 4, at or above the figures before the fix. The loss
therefore comes from the share itself: with short SDUs the lanes hold
reservations of many bearers at once, each bearer counts once for every
lane that holds it, and grants in flight count as new holdings.

Missed: ``bearers`` stops on every seed at the bench's watchdog
(1,500,000 cycles). Its first part queues reservations of sixteen bearers
(16 to 31) behind held lane 0 and waits until all sixteen grants are
accepted. The share now holds port 0 back once lane 0 holds ten bearers
(eleven is the rule's bound, and one unit is the room kept for a second
grant in the same cycle), as the interface note states, so the bench waits
for ever. The run was written for the
parked table alone and needs a new first part, which is bench work.

Assertions
----------

The simulator compiles the assertions of ``abt`` into the bench, and none
fired in the 52 runs after the fix. Two of the new ones were seen to fail
on a bad input, each in a copy of the RTL with one change:

.. list-table::
   :header-rows: 1

   * - Changed RTL
     - Run
     - Result
   * - lane counts not lowered on a served range
     - ``workload`` seed 1
     - ``abt.sv:922`` (counts against reservations) fails at 4,779 ns
   * - share check removed from the select
     - ``bearers`` seed 1
     - ``abt.sv:925`` (summed shares within 17) fails at 980 ns

The checks that the slots' counts match, that no bearer is both resident
and parked and that a plain eviction drops no count were not seen to fail,
and we did not find out how often the bench parks a bearer now that the
share limits a held lane.

Cells
-----

``make -f tools/flow.mk spine-synth LANE_THREADS=2`` on each RTL, lanes
and macros as boxes (FLOW-040):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (506144b)
     - After (b820c88)
   * - spine cells
     - 53,871
     - 56,715
   * - of them registers
     - 11,575
     - 12,131
   * - clock missed by, layout estimate
     - 70 ps
     - 65 ps

The 2,844 added cells are mostly the 64 lane counts of the entries and
slots and their adders. The top's size bar is 162,000 synthesized cells.
The worst register path of the synthesis report moved from
``u_abt.length_q`` (-141 ps) to ``u_abt.ctx_wdata`` (-216 ps). A variant
with the old ``reserved`` term gave ``u_abt.length_q`` at -315 ps, so these
single-path figures move by synthesis choices more than by the change, and
the layout will tell.

Open
----

- The ``bearers`` run needs a first part within the share (above).
- The small-SDU workload loses up to 2.7% to the share in normal traffic,
  against the aim that an unheld lane is not throttled. The share counts a
  grant as a new holding until its loop stage has written the counts and
  keeps room for two grants, which costs up to six units of the pool in a
  busy cycle. A copy of b820c88 that counts a loop-stage grant only when
  its entry's mask lacks the lane gave 0.705, 0.731, 0.723 and 0.722 on
  seeds 1 to 4, so it wins back about a third of the loss and was not
  taken. Doing the same in the lookup stage would put the lookup's match
  into the share path, and was not tried.
- An entry with 256 reservations of one bearer outstanding is still not
  parked (design review P1).
- No bench run holds a lane at its share or parks a waiting flush. The
  design review's ``parked_head_flush`` case is still unwritten.

Review answers
--------------

The review of the lane share and the parked flush (design review, rows S1
to S5) was answered against the RTL of b820c88. Only S3 needed an RTL
change.

- S1 was a fault of the plan's text. ``pinned`` already includes the flush
  flag, so a flushing entry is never a plain victim, and ``reserved`` parks
  it only while reservations with data hold it. The unit list and the rules
  now say so.
- S2 is stated in the interface note (Grant ports). A port that the share
  holds back is passed over, and its accepted grant is reserved after later
  grants of the same bearer on other ports. Counting the grants in the port
  registers would charge up to eight skid entries to the pool.
- S3 was a fault of the RTL. A read of a parked bearer showed bit 10 as 0.
  Commit 3c4b073 takes it from the slot and sets bit 9 for a parked bearer.
- S4 needed nothing. Both writers change the lane counts in place, and the
  fill engine counts as the place while it carries a slot's counts.
- S5 adds the spine's 56,715 cells to the plan's Sizes.

The committed bench of ed16dd1 was built with Verilator on the RTL of
3c4b073 (run spine_fix; the build took 24 minutes on the loaded machine)
and every ``bench.plusargs`` entry except ``bearers`` ran on seeds 1 to 4.

.. list-table::
   :header-rows: 1

   * - Test
     - Result
   * - workload, latency, flush, backpressure, stall, small, resets,
       segment, order, wrap, ring
     - 36 of 36
   * - held
     - 0 of 4
   * - flush_held
     - 0 of 4
   * - bearers
     - not run (known to fail on the share)

No ``abt`` assertion fired. Seed 1 of ``held`` gives the first three lines
below and seed 1 of ``flush_held`` the last::

   BENCH FAIL cycle 19428: ingress took a beat with all 256 blocks in use
   BENCH FAIL cycle 21582: ingress took 2 beats of an SDU whose bearer 101 held seven SDUs
   BENCH FAIL cycle 22014: bearer 105: grant on port 0 (B 60, accepted cycle 2377) fits no reservation order; ...
   BENCH FAIL cycle 12656: bearer 108: grant on port 0 (B 100, accepted cycle 1819) fits no reservation order; ...

The changed bits only feed the ``BEARER`` ring register, so they cannot
cause these failures, but we did not run the two tests on the RTL before
3c4b073 to confirm it. Both runs hold lane 0 at its share, and the port-0
grants that fail were accepted long before they were reserved, which fits
the outcome that the interface note now states for S2. This was not traced.
``flush_held`` found every waiting flush it read with bit 10 set, and read
bearer 92, which it means to park, as ``BEARER`` 0x200. We did not check
that any bearer was parked at its read.

Not done: the pipeline model was not rerun, since its rules did not change.
No bad RTL was run for the S4 case (a lost lower when the loop raises the
same count in one cycle), and no per-lane check of the counts against the
lanes' queues was added, so a count moved to the wrong lane would not be
seen. The spine was not synthesized again for the read change.
