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
