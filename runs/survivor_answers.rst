Answers to the mutant survivors
===============================

The sign-off's mutant check left five survivors at the lane (4, 22, 24, 96
and 100) and four at the top, of which this record takes 14 and 28. We
answer a survivor by a proof that the mutant changes no value that the
interface note (Montbretia-RLC interface) specifies, by a run that fails on it, or by the cycle count
that a run would need. Every proof and search below ran on RTL and bench
95b02b8 with the harnesses of commit a58d6a6 (``make -C tests/formal
OUT=DIR TARGET``), one at a time or two side by side, in
``build/survivors/final`` and ``build/survivors/formal``.

Proofs
------

Each harness in ``tests/formal`` runs one unit of the lane and a copy with
the survivor's patch from ``tests/faults`` from a reset, with the same
inputs, and compares every output of the unit in every cycle. A field is
compared only where the interface note gives it: a beat's fields while
``pdu_valid`` is high (Lane output ports), the head's fields while
``head_valid`` is high and a read's block and beat while ``rd_req_valid`` is
high (Lane partition ports). These outputs leave the lane at its ports and
feed nothing inside it, so the unit's proof holds for the lane. The output
port and the read engine take any inputs. The grant queue takes any inputs
within the partition note's rules: a pop only of a valid head, and no more
than 64 reservations held.

The proofs use SymbiYosys with Yosys's ``read_slang`` and k-induction
(smtbmc with Yices). We looked at the team's equivalence checker first.
Its job file, as its help lists the keys, has no key that masks an output
by a condition. It compares every output in every cycle or drops a port
altogether, so it cannot state a masked claim, and we did not run it. We
did not try wrapping the outputs in a masking module for it. ``read_slang`` takes no concurrent assertion, so the units' own
``assert property`` lines are dropped from both copies (they hold no
logic). The strengthening assertions of each harness state which registers
match, and where a data register may differ, so that the induction step
decides.

A proof must fail on a bad input. Each harness was also run with a patch
that changes a specified value, as a search from reset with the
strengthening left out (``PORTS_ONLY``), so that only a port can fail.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
     - Bad input that failed
     - Result
     - Time
   * - lane 4
     - Byte enables of the output port's slots follow the push and pop
       logic through a reset instead of clearing
       (``survivor_lane4.patch``)
     - Proof ``out_port_lane4``
     - ``survivor_bad_out_port``: ``last`` set on an empty beat. Fails at
       step 2 on ``pdu_last`` under ``pdu_valid``
     - PASS, k-induction at depth 4
     - 8 min 7 s
   * - lane 96
     - Reset of the slots' ``last`` flag removed (``survivor_lane96.patch``)
     - Proof ``out_port_lane96``
     - As for lane 4
     - PASS, k-induction at depth 4
     - 3 min 1 s
   * - lane 100
     - The grant queue's second head register loads on every landing
       (``survivor_lane100.patch``)
     - Proof ``grant_queue_lane100``
     - ``survivor_bad_grant_queue``: a pop moves the landing side fields
       into the first head register. Fails at step 5 on ``head_budget``
       under ``head_valid``
     - PASS, k-induction at depth 2
     - 5 min 19 s
   * - lane 24
     - Bit 3 of the candidate block forced to 0 while the read engine is
       stopped (``survivor_lane24.patch``)
     - Proof ``read_engine_lane24``
     - ``survivor_bad_read_engine``: the same bit forced to 0 while a piece
       runs. Fails at step 3 on ``rd_req_block`` under ``rd_req_valid``
     - PASS, k-induction at depth 2
     - under 1 min
   * - lane 22
     - The read engine no longer moves a lookup's answer into its position
       in a cycle without a request (``survivor_lane22.patch``)
     - Cycle count, see below
     - Not a proof
     - The reads move by one cycle, no figure moves
     - 3 min (search), 4 min (fault run)
   * - top 14
     - Lane 1's acknowledge synchronizer keeps its first stage through a
       core reset
     - Open, see below
     - None
     - Not answered, a two-clock harness did not decide
     - 15 min, stopped
   * - top 28
     - Bit 6 of lane 0's count of a parked bearer's reservations dropped
       when the bearer is installed again
     - Open, see below
     - None
     - Not answered
     - 

The draw names lane 24's change in the ``state.busy`` branch, and the
Montbretia-RLC verification note (Sign-off checks) finds that the mutated
netlist changes the select that the stage buffer's stop drives. The patch
follows the netlist. The literal reading of the draw, the bit forced to 0
while a piece runs, is the bad input, and it changes the block of a read
that is offered.

Lane 4 is written as the byte enables taking the run logic's value during
a reset, which is what the stuck reset select does in the netlist. The
other reading, enables that keep their value through a reset, was not
run.

Lane 22
-------

The bench cannot see this mutant. We ran the fault runner with
``survivor_lane22.patch`` on ``+test=workload+latency+flush`` at seeds 1 and
2 (build folder ``build/survivors/fault_lane22``, from a clean export of
95b02b8). Both runs passed, and every printed figure and the last cycle
(239,451 and 239,647) were the same as the unmutated bench's at those
seeds::

   FIGURE lane_beats_per_cycle 0.930
   FIGURE grant_latency_cycles 15
   FIGURE lone_stream_beats_per_cycle 1.000
   FIGURE resume_stream_beats_per_cycle 0.944
   FAULT MISSED: survivor_lane22 by '+test=workload+latency+flush'

The search ``read_engine_link_lane22`` gives each copy a link table of its
own that takes every lookup at once and answers two cycles later. Pieces
follow the job table's rules and hold up to 16 beats. It fails at step 11
on ``rd_req_valid``. A piece of five beats from beat 5 gets the answer to
its lookup in the cycle in which it requests beat 7, and in the next
cycle the stage buffer stops the engine. The original moves the answer into its
position in that stopped cycle, sees that the piece needs no further
lookup and prefetches the next piece's first block at step 7. The mutant
prefetches at step 8. The next piece starts in beat 7, so it needs that
answer after one read, and its second read is offered at step 11 by the
original and not by the mutant. The same search with lane 24's
patch, whose reads do not move, passes to the same depth of 13 steps
(18 min).

So the mutant delays one read of one lane by one cycle whenever a stall
falls in the cycle after a crossing's lookup lands and the next piece
starts in the last beat of a block. The bench would need to see one beat
of one lane arrive one cycle late. No figure resolves that:

- ``grant_latency_cycles`` counts only a lone grant's first beat, which
  needs no lookup after a stall.
- ``resume_stream_beats_per_cycle`` takes 28 grants that start in beat 7
  (252 beats in 267 cycles at seeds 1 and 2, with and without the mutant).
  Its bound of 0.9 allows 280 cycles, so more than 13 such events would
  be needed, and a lone grant has no stall to cause one.
- The workload's rates have no bound, and at seeds 1 and 2 they did not
  move.

Top 14
------

Not answered. With the mutant, the first stage follows the ring side's
acknowledge during a core reset, so the core side sees it one ``clk`` edge
after the release instead of two. A request raised at the release is then
dropped a cycle sooner against an acknowledge left from before the reset,
and the next handshake starts a cycle earlier. ``survivor_top14.patch``
writes the mutant into ``lane_regs``, so that it applies to every lane.
Both designs transfer counts that ``pdu_count`` held, and we expect both to keep PDU_COUNT within
the 16 ``ring_clk`` cycles of the interface note. What is missing is a
two-clock proof of that bound for the mutant.

We wrote a draft harness for it and ran it once. Both copies of
``lane_regs`` run on ``clk`` and on a ``ring_clk`` of 4 to 6 ``clk``
periods at any phase, with core resets of 4 to 16 cycles at any time. A
counter per copy holds the ``ring_clk`` edges since the ring side's copy
last equalled the count of completed subPDUs, and the bound of 16 is
asserted for both. ``abc pdr`` reached frame 130 in 15 minutes without an
answer, and we stopped it. The draft was never run on its bad input (the
held count never updated) and is not committed. It needs an induction
that decides, which probably means strengthening in terms of the
handshake's phases, and a search from reset deep enough (about 200 steps)
to see its bad input fail. A bench run cannot tell the two designs apart,
since it reads PDU_COUNT against the same bound.

Top 28
------

Not answered. No run reaches the cycles that the survivor needs, and we
have no machine proof that they cannot be reached. The argument that they
cannot, which a proof would have to cover:

- Bit 6 of ``lane_count_q[e][0]`` is set only with 64 or more unserved
  reservations of the bearer in lane 0. Port 0 claims a grant from its acceptance until
  lane 0 pops it, at most 64 (``grant_in``), so every claim is then the
  bearer's. Its reservations that lane 0 has popped and the segmenter has
  not served are in the segmenter's next or execute range, which
  ``seg_refs`` pins.
- If lane 0 pops another bearer's reservation, picked in cycle *t*, the
  claim is released at *t* + 1, a grant can be accepted at *t* + 2, it is
  reserved at *t* + 4 at the earliest and counted at *t* + 5. Lane 0's
  head register shows the bearer again from *t* + 4 (``head_refs``).
- So the count reaches 64 only while the entry is at lane 0's head or in
  the segmenter, and ``parkable`` is 0 for it.

A proof needs port 0's grant register and claims, the reservation
arbiter's pipeline, lane 0's grant queue and the segmenter's head
registers and ranges together. That is far beyond the unit harnesses here.
An assertion of the invariant in simulation would show only what the bench
reaches, and we did not run one.

Bench
-----

No run was added to ``tb/rlc_array_tb_survivors.svh``. None of the
answered survivors needed one, and none was found for top 14 or top 28.
The sign-off's bench time is unchanged.

Top survivors 17, 14 and 28
---------------------------

A later round took the three top survivors that were still open. It ran on
RTL 4923b93 with the harnesses of commits 4a6fa7c (top 17) and 7d4f120
(top 14), through ``make -C tests/formal OUT=DIR TARGET`` into
``build/top_survivors/formal``. Variant runs of the same files, some with
the edits that the tables name, are in ``build/top_survivors/age``. The bad
inputs are ``tests/faults/survivor_top*_bad*.patch``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Answer
     - Bad input
     - Result
     - Time
   * - top 17
     - Proof ``stage_buf_top17``, a masked equivalence of the staging
       buffer with the mutated upper wrapper (``survivor_top17.patch``)
     - ``survivor_top17_bad``: the wrapper's ``read_done`` held at 0. Fails
       at step 7 on ``push_data`` under ``push_valid`` (24 s)
     - PASS, k-induction at depth 3
     - 48 s
   * - top 14
     - Proof ``lane_regs_fresh_top14`` of the lag half of the PDU_COUNT
       bound, on the lane node with both clocks (``survivor_top14.patch``)
     - ``survivor_top14_bad``: the request is never dropped. Fails at step
       165 on the fresh copy (4 s)
     - PASS, PDR, and the same on the unpatched node
     - 6 s
   * - top 14
     - The value half, ``lane_regs_value_top14``
     - ``survivor_top14_bad``. Fails at step 165 on the value (7 s)
     - Undecided, see below
     - 25 min, stopped
   * - top 28
     - Open
     - None
     - Not answered
     - 

Top 17
~~~~~~

``stage_buf_miter`` runs ``stage_buf`` against a copy whose upper
``mem_stage`` carries the patch, with the same inputs and no rule on them.
Each macro is replaced by a model that returns a free word after a read and
free noise after any other cycle. The miter gives both copies the same read
word and leaves the noise separate, so the proof holds for any macro
contents. Both copies power up alike outside the macros and their wrappers.
``push_valid`` and ``read_stop`` are compared in every cycle and the push
fields while ``push_valid`` is high, since the output port loads them only
then. The strengthening states that the control and framing registers match,
that every ``read_done`` is high while ``read_stage2`` is, and that the macro
outputs match then. The mutant therefore changes nothing that leaves the
staging buffer, and nothing at the lane's ports.

Top 14
~~~~~~

``lane_regs_age`` runs one lane node on two clocks. A formal step is half a
``clk`` period, and ``ring_clk`` has a half period of 4 to 6 steps at any
phase, or exactly 5 clk cycles per period with ``NODE_CLOCKS=-DRING_FIXED``.
Core resets of at least 4 cycles come at any ``clk`` edge, and the ring is
reset once at the start. A window opens at a free ``clk`` edge out of reset
and counts ring edges as ``clk`` sees them, up to one cycle late. A core
reset closes it, since the ring registers keep their values through one.
Three claims are checked in the ring cycle after the 16th edge:

- ``FRESH``: the ring side has loaded a held copy that the core side loaded
  inside the window. This is the lag half of the PDU_COUNT row of the
  interface note (Configuration ring). It proves for the mutant and for the unpatched node.
- ``VALUE``: PDU_COUNT lies between the count at the window's start and the
  count now, that is, it is a value that ``pdu_count`` held in the window.
  PDR had not decided it after 25 minutes for either design, past frame 115
  in both, and not after 15 minutes with the fixed ring period. An earlier form
  of the check, which went on checking after the 16th edge, was false once
  ``pdu_count`` wraps, and those runs are not counted.
- ``STABLE``: whenever the ring side loads, the held copy has kept its value
  over the last two ``clk`` edges. A change made by a core reset itself is
  left out. This fails on the unpatched node, see below.

With the lag proved, the value half rests on the RTL's own lines: the core
side loads ``count_held`` from ``pdu_count``, and the ring side copies
``count_held``. In the two-clock model, where a flop takes either the old or
the new value, that gives a value held in the window. It does not hold in
silicon when the copy changes as the ring side samples it, which is what
``STABLE`` finds. Top 14 is therefore answered for the lag only.

Finding on the PDU_COUNT crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``STABLE`` fails on the unpatched node and on the mutant alike. The runs
with 32 quiet cycles and the make target used PDR, and the other two were
searches from reset to 330 steps.

.. list-table::
   :header-rows: 1

   * - Run
     - Ring clock
     - Quiet cycles after a reset
     - Design
     - Failing step
   * - ``age/stable_orig``, ``age/stable_top14``, harness of a2b19dc
     - 4 to 6 clk cycles
     - 32
     - node, mutant
     - 125, 128
   * - ``age/stable_orig_q100``, edited to 100 quiet cycles
     - 4 to 6 clk cycles
     - 100
     - node
     - 257
   * - ``formal/lane_regs_stable_rtl`` (PDR, 128 s)
     - 5 clk cycles
     - 100
     - node
     - 271
   * - ``age/stable_one_edge``, edited to ask for one stable edge only
     - 4 to 6 clk cycles
     - 100
     - node
     - 257

The cause is a core reset that lands while a request is in flight. The core
side drops ``request`` and clears its synchronizer, but the ring side is not
reset and still answers the old request. After the release the core side
raises a new request and takes the old acknowledge as the answer to it, and
the ring side then sees the new request as a further one. The request logic
amounts to ``request`` taking the inverse of ``acknowledge_core``, so the
loop through both synchronizers is an inverting delay line, and it keeps the
extra phase. In the run with the fixed period, the reset covers steps 55 to
62 while ``request`` has been high since step 33, and the core side drops
its new request at step 77 on the old acknowledge. More than 100 cycles
later, when completions are allowed again, the ring side loads the copy two
``clk`` cycles after the core side changed it. With the variable period it
loads one cycle after, as in the last lines of ``age/stable_one_edge`` (a
step is half a cycle)::

   step 253  pdu_count=1 request=0 acknowledge_core=0 request_ring=1 acknowledge=0 count_held=0
   step 255  pdu_count=1 request=1 acknowledge_core=0 request_ring=1 acknowledge=0 count_held=1
   step 257  ring edge, the ring side loads count_held

In normal operation the ring side loads only after the request has crossed
its synchronizer, more than a ring cycle after the copy was written. In the
shifted state nothing keeps the two loads apart. The model resolves a
sample to the old or the new copy, so it cannot show a mixed value, and we
did not search for the smallest gap. In silicon, where the two clocks drift,
the ring flops could take a mix of two successive counts, a value that
PDU_COUNT never held. The interface note (Clocks and resets) says that no
handshake has to be cleared by a reset because each side restarts from its
own idle state, but the ring side does not restart on a core reset. The
mutant changes only when the old acknowledge is seen. The RTL was not
changed for this finding.

Top 28
~~~~~~

Not answered. No harness was written. A proof needs, for every entry of the
bearer table, that a lane 0 count of 64 or more leaves the entry referenced
by ``head_refs`` or ``seg_refs``. That rests on four units together: port
0's claims in ``grant_in`` (at most ``GRANT_QUEUE``, 64), the pipeline of
``resv_arbiter`` up to ``resv_lanes``, lane 0's grant queue and head
register, and the segmenter's head match and ranges. A harness of
``abt`` alone would have to assume exactly this, which leaves the whole
claim as a gap. No bench run was added, because the earlier argument places
the needed cycles out of reach, and a run that does not reach them answers
nothing.

Bench
~~~~~

No run was added to ``tb/rlc_array_tb_survivors.svh``, so the sign-off's
bench time is unchanged.

Top 28 (second round)
---------------------

Top 28 is answered by a run, since no proof can hold. The argument above
assumed that a bearer with 64 reservations in lane 0 stands at the lane's
head. It does not when the reservations arrive one a cycle. The grant
queue's prefetch read waits for a cycle without a write, so with a write in
every cycle its two head registers drain after two pops and stay empty while
the macro fills. The segmenter's head register is then invalid, ``head_refs``
is 0 for the bearer, and its entry is parkable with a lane 0 count of 64. A
fill in those cycles parks it, and the fill that brings it back reads bit 6
of ``fill_lanes``. Line 505 of release 1.0 opens the block that loads this
register. The fix of 4923b93 left that block as it was, and the run was made
on both versions.

``tests/formal/abt_park_reach_tb.sv`` drives the whole array at its ports
from reset and is built with the sign-off bench's Verilator options. It
sends one single-beat SDU, makes no ring access and holds every grant until
it is taken:

- Lanes 1 to 3 never take a beat. Each uses up its job credits on bearers 6,
  11 and 16 and keeps every later reservation, so eleven bearers are held
  by those lanes.
- Bearer 1 is installed first, in entry 0, and then gets 80 grants on port
  0. Lane 0 takes every beat.
- When port 0's claims reach 64, bearers 5, 10 and 14 are granted again and
  bearer 40 misses. A one-beat SDU of bearer 41 has just taken the table's
  free entry, so the miss finds every entry held and parks the first
  parkable one, bearer 1.

``make -C tests/formal top28`` builds the run twice. The RTL with the first
patch must print the parking and the second fill and end with no check
failing. The RTL with the second patch must stop on one of the bearer
table's checks. ``top28-bad`` runs the same verdict on two bad inputs:
``survivor_top28_bad_reach`` keeps an entry from parking while bit 6 of its
lane 0 count is set, so the cycles must not be reached, and
``survivor_top28_bad_catch`` drops bit 6 of lane 3, which this run never
sets, so it must not be caught. We ran on commit 9bec231 (RTL of 6287d28)
and on the RTL of release 1.0 (e9da252), one target at a time, into
``build/top28/final``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Answer
     - Bad input
     - Result
     - Time
   * - top 28 (``survivor_top28.patch``), RTL of 6287d28
     - Run ``abt_park_top28``
     - ``abt_park_bad_reach``: not reached. ``abt_park_bad_catch``:
       reached, not caught. Both as required.
     - Reached and caught
     - 39 s, bad inputs 40 s and 42 s
   * - top 28, RTL of release 1.0
     - Run ``abt_park_release``
     - As above
     - Reached and caught
     - 39 s

On both RTL versions the unpatched run prints::

   cycle 660: bearer 1 parked, lane counts 64 0 0 0, head register valid 0
   cycle 669: bearer 1 filled from its slot, lane 0 count 64
   REACHED: bearer 1 parked with lane 0 count 64, filled again with 64

The mutant fills bearer 1 again with a lane 0 count of 0 while next and
served numbers still differ by 64. Two cycles later the bearer table's check
that the lane counts add up to the outstanding reservations fails::

   cycle 669: bearer 1 filled from its slot, lane 0 count 0
   [671000] %Error: abt.sv:927: Assertion failed in abt_park_reach_tb.dut.u_abt: 'assert' failed.

Both simulators name line 927, the line after that check. A scratch run with
the bearer table's flags printed shows ``entry_counts_ok`` low for bearer
1's new entry from cycle 670 and ``slot_counts_ok`` high throughout.

The team's simulator, run by hand on the same files
(``build/top28/sim_team``), gives the same parking and second fill one
cycle later in its count. It exits 0 on the RTL and 1 on the mutant with the
same check failing.

What stays open:

- The run catches the mutant only through the RTL's own check. In a scratch
  copy of the stimulus with that check turned off, the grant ready, grant
  accept, beat valid and end-of-grant ports were equal for 3,000 cycles.
  The mutant's count is 0 where the original's is 64. It wraps to 127 at the
  bearer's first serve and ends at 64 when none is left. Lane 0 therefore
  holds bearer 1 with nothing outstanding, against the interface note's
  share rule (a lane holds a bearer while it has an unserved reservation of
  it). A port would show this only if ``grant0_ready`` fell because of the
  extra holding. That needs lane 0 to hold two other bearers at the same
  time and the share sum to stand at 16, and no run tried it.
- We did not check whether the sign-off's mutant draw keeps the RTL's
  concurrent checks. If it drops them, this run does not catch the mutant
  there.
- No entry was added to the bench. A bench entry would need the grants
  above with the lanes' ready held as stated, about 3,300 cycles, and the
  bearer table's checks left on, which the bench's Verilator build does by
  default.

Top 14, value half (second round)
---------------------------------

The value claim now proves for the mutant on release 1.0's node and for
today's node, so both halves of the PDU_COUNT bound of the interface note
(Configuration ring) hold for top 14 in the two-clock model. The runs used
the harness and Makefile of 8a8a2db, the node of e9da252 with
``survivor_top14.patch`` and today's node of 6287d28, through
``make -C tests/formal OUT=build/top14v/final TARGET``. Variant runs are
in ``build/top14v``.

The strengthening sits in ``lane_regs_age.sv`` under ``VALUE`` and is left
out of the bad inputs' searches. Two flags record that ``count_held`` was
loaded inside the window and that ``count_ring`` was loaded from such a
copy. Each flagged copy is asserted to lie behind ``pdu_count`` by no more
than the mark does, with the differences taken modulo 2\ :sup:`16`, so a
wrap of the count inside the window does no harm. A count of ``clk``
cycles since the window opened bounds the count's distance from the mark,
and it is held between 4 and 8 cycles for each ring edge, so the differences
stay far from a wrap. The ring copy must also come from the window by the
16th edge, which is ``FRESH`` in the same terms. No relation between the
handshake's phases had to be written out, because the induction spans a
whole handshake from any phase. It fails at 100 steps and holds at 110 on
both nodes, and the targets run 120.

PDR treats every assertion as an output of its own, so the strengthening
did not help it. With the assertions of a first form of the strengthening
joined into one output it was still open at frame 110 after 20 minutes, and
we stopped it. The value targets
therefore use k-induction (``smtbmc yices``), and both join ``proofs``. A
k-induction run starts its base case and its induction at once, so each
target takes two solver processes.

.. list-table::
   :header-rows: 1

   * - Design
     - Claim
     - Engine
     - Result
     - Time
   * - release 1.0 node with top 14 (``lane_regs_value_top14``)
     - ``VALUE``
     - k-induction, 120 steps
     - PASS
     - 98 s
   * - today's node (``lane_regs_value_rtl``)
     - ``VALUE``
     - k-induction, 120 steps
     - PASS
     - 89 s
   * - release 1.0 node unpatched (``v_release``)
     - ``VALUE``
     - k-induction, 120 steps
     - PASS
     - 117 s
   * - release 1.0 node with top 14 (``v_or``)
     - ``VALUE``, all assertions as one output
     - PDR
     - undecided at frame 110, stopped
     - 20 min
   * - release 1.0 node, request never dropped (``lane_regs_value_bad``)
     - ``VALUE`` alone
     - search from reset to 240 steps
     - fails at step 165
     - 6 s
   * - today's node, ring copy one count ahead
       (``lane_regs_value_rtl_bad``, ``survivor_top14_bad_value.patch``)
     - ``VALUE`` alone
     - search from reset to 240 steps
     - fails at step 165
     - 6 s
   * - the same two bad inputs (``full_lane_regs_value_bad``,
       ``full_lane_regs_value_rtl_bad``)
     - ``VALUE`` with the strengthening
     - k-induction, 120 steps
     - not proved: the induction fails on the window flag, and the base case
       fails at step 84 on the ring copy's distance
     - 55 s, 14 s

At step 165 the first bad input leaves PDU_COUNT at 0 with the mark at 4
and the count at 48. The second reads 1 while the count has stayed at 0
since the mark.

The ``FRESH`` and ``STABLE`` targets were run again from the same commit
and gave their verdicts as before. ``lane_regs_fresh_top14``,
``lane_regs_fresh_rtl`` and ``lane_regs_stable_rtl`` prove in 9 s, 3 s
and 3 s. ``lane_regs_fresh_bad`` and ``lane_regs_fresh_rtl_bad`` fail at
step 165, ``lane_regs_stable_bad`` at step 214,
``lane_regs_stable_rtl_bad`` at step 259 (138 s) and
``lane_regs_stable_release`` at step 267 (112 s). PDR's failing steps
differ from the earlier runs, as they did between those runs.

What the proof covers and what stays open:

- The model lets every flop take the value its input had before the step.
  When ``count_held`` changes in the step of a ring edge, the ring side
  loads the whole old copy, or the whole new one a step later. ``VALUE``
  therefore shows that every whole copy is a count that ``pdu_count`` held.
  It says nothing of a flop that samples a changing input, which in silicon
  can go metastable or take the bits of two counts.
- On release 1.0's node, with the mutant or without it, ``STABLE`` fails,
  so such samples can happen there, and ``VALUE`` does not exclude a
  PDU_COUNT that was never held. The finding on the PDU_COUNT crossing
  stands for that node, and ``lane_regs_stable_top14`` stays outside
  ``all``.
- On today's node ``STABLE`` proves that the copy is steady over the two
  ``clk`` edges before each load. That this is enough in silicon rests on
  the crossing's timing, which no proof here covers.
- The proofs hold for a ring period of 4 to 6 ``clk`` cycles, one ring reset
  at the start and core resets that close the window. The claim is checked
  in the ring cycle after the 16th edge only, and the ring's read path is
  not driven (``ring_in`` is 0).

Top 15 of the release 1.1 draw
-------------------------------

Top 15 is caught by a directed run of the array. The mutant drops the reset
of the first stage of ``u_cfg.u_request_sync``, so that stage keeps sampling
the ring side's ``request`` through a core reset. When ``request`` is high
at the last ``clk`` edge in reset and low at the first edge after it, the
mutant still hands a high request to the core side and starts the old
command again. The original has cleared its first stage and starts nothing.
The ring side has meanwhile reported the old command complete, so software
writes the next one. The core side takes that request as answered when the
repeat of the old command ends. The ring side then reports the new command
complete with the old command's results, and the new command is never
carried out.

``tests/formal/cfg_restart_tb.sv`` drives the array at its ports from reset,
with ``clk`` at 1 ns and ``ring_clk`` at 5 ns (rising edges at 1.37 ns plus
a multiple of 5 ns), and sees the registers only through the ring. It writes
a read of bearer 1 to ``COMMAND`` and pulls the core reset pin low
``delay`` cycles after the core side raises its acknowledge, for ``hold``
cycles. It then polls ``STATUS`` until busy is low, writes ``CONFIG`` with
LCID 9 and a configure of bearer 2, polls again and checks that the count of
completed commands rose by one without a refusal. A read of bearer 2 must
return LCID 9 and a 12-bit SN in ``BEARER``. The run follows the interface
note's rules: the pin stays low for at least 4 cycles, and software writes
``COMMAND`` only while ``STATUS`` shows it idle. It also records from the
spine's signals whether ``request`` fell between the last edge in reset and
the first edge after it (``WINDOW``), which is the only case where the two
designs differ.

``make -C tests/formal OUT=DIR top15`` builds the RTL and the RTL with
``survivor_top15.patch`` with the sign-off bench's Verilator options and runs
both with ``delay`` 1 and ``hold`` 8. The RTL must pass with the window seen,
and the mutant must fail a check. ``top15-bad`` gives the same verdict on
four bad inputs, each of which must change it as the table says. We ran both
on commit e3921c1 (RTL of 6287d28), one target at a time, into
``build/top15/final``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Answer
     - Bad input
     - Result
     - Time
   * - top 15 (``survivor_top15.patch``)
     - Run ``cfg_restart_top15``
     - ``cfg_restart_bad_catch``: the same stuck reset on the ring side's
       acknowledge synchronizer, not caught. ``cfg_restart_bad_check``: a
       configure that drops bit 0 of the LCID, so the RTL fails with LCID 8.
       ``cfg_restart_bad_count``: a configure left out of ``STATUS``'s
       count, so the RTL fails the completion check.
       ``cfg_restart_bad_window``: the pin falls with the acknowledge, so no
       window is seen. All four as required.
     - Window seen, RTL passes, mutant caught
     - 46 s, bad inputs 41 to 52 s each

The two runs part at cycle 381::

   RTL     cycle 379: core reset released, request 1 before the edge and 0 after it
   RTL     cycle 452: command started, operation 1 bearer 2
   RTL     BEARER after the read of bearer 2: 0109, commands started 3, window 1
   mutant  cycle 379: core reset released, request 1 before the edge and 0 after it
   mutant  cycle 381: command started, operation 3 bearer 1
   mutant  BEARER after the read of bearer 2: 0100, commands started 3, window 1
   mutant  CHECK FAILED: bearer 2 reads LCID 0 and SN size bit 0, configured as 9 and 0

The team's simulator, run by hand on the same files (``build/top15/sim_team``),
gives the same events and exits 0 on the RTL and 1 on the mutant. Its
cycle count of the first release is one higher, and all later events match.

Finding on the command handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL loses a command on its own when the core reset is short. We ran the
two binaries of ``cfg_restart_top15`` by hand for ``delay`` 0 to 9 and
``hold`` 4, 5, 6, 7, 8, 10, 12 and 16 (``build/top15/scan.log``). The
outcome depends on when the pin rises, counted in cycles after the
acknowledge:

.. list-table::
   :header-rows: 1

   * - Pin rises after
     - Cases
     - RTL
     - Mutant
   * - 5 to 8 cycles, ``delay`` 1 or more
     - 10
     - fails
     - fails
   * - 9 cycles (the window), ``hold`` 4 to 8
     - 5
     - passes
     - fails
   * - any other
     - 65
     - passes
     - passes

In the first row the request is still high at the release. The core side
repeats the old read, which the interface note (Resetting one domain)
allows, but the ring side then drops the request on the acknowledge from
before the reset, shows the command complete and accepts the configure. The
configure is reported complete and not refused and is never carried out.
``cfg_restart_rtl`` keeps this case (``delay`` 3, ``hold`` 4) as a target
that must fail on the unpatched RTL, and it does (25 s). It is outside
``top15``. The mutant moves no failing case to a pass. It adds the window
to the four release cycles where the RTL already fails. The RTL was not
changed for this finding.

What stays open:

- The run stands outside the bench, so the sign-off's mutant draw, which
  runs the bench, still counts top 15 as a survivor. An entry in
  ``tb/rlc_array_tb_survivors.svh`` would need this stimulus, about 850
  cycles, with the ring clock's phase as here.
- Only one ring phase and the 5 to 1 clock ratio were run, and no proof
  covers other phases.
- The check of ``ID`` and the limit of 200 reads of a busy ``STATUS``,
  which only guard the ring access, were not seen failing on a bad input.
- ``top15`` and ``top15-bad`` are not part of ``make survivor-proofs``.
- The loss of a command after a short core reset is unfixed.
