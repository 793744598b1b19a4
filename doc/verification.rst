Montbretia-RLC verification
===========================

The array is checked at its own ports by one self-checking testbench,
``tb/rlc_array_tb.sv`` (top ``rlc_array_tb``), and a reference model in
Python, ``model/rlc_model.py``. Both were written from the interface note
alone. The bench drives the four grant ports, the ingress stream, the four
output ready inputs and the configuration ring, and checks everything that the
array puts out. It uses no hierarchical reference, no DPI and no file output,
and overrides no parameter.

Runs
----

Each run is one plusargs entry. The sign-off flow appends ``+period_ns=1``,
which sets the ``clk`` period. ``ring_clk`` runs at 5.0 ns from a start offset
of 1.37 ns, so its edges never line up with ``clk``. ``+seed=N`` changes the
random stream (default 1). A run passes when its last line is ``BENCH PASS``.
The sign-off flow takes twelve entries at most, so several entries hold two
or more runs, joined by ``+`` (``+test=latency+flush``, for example), which
run one after the other in one simulation. The runs of the second table
below are joined onto the entries that the table names.

.. list-table::
   :header-rows: 1

   * - Entry
     - What it does
     - Covers
   * - ``+test=workload``
     - Eight bearers configured with mixed LCIDs and SN sizes, then eight
       slots over 32 bearers (see `Workload slots`_), with outputs always
       ready. Drained and checked at the end.
     - Throughput figure, R1 (ingress figure), R11
   * - ``+test=latency``
     - A lone 2,000-byte grant on a queued 1500-byte SDU, once on each port,
       with nothing else in flight. Then a lone 4 KB grant on a 4,000-byte
       SDU (32 blocks) on each port. Last, on each port, a 125-byte grant
       and 28 grants of 136 bytes on one 4,000-byte SDU, so that each of
       the 28 starts in beat 7, the last beat of a block.
     - Latency figure, lane rate, rate across block boundaries
   * - ``+test=backpressure``
     - Mixed traffic with every output ready drawn at random (60%, then 15%),
       ingress with gaps, grants from 9 B to 3,000 B.
     - R9
   * - ``+test=stall``
     - Lane 1 is held not ready for 10,000 cycles after four 4 KB grants, while
       lanes 0, 2 and 3 stream and ingress runs. Bearer 60 holds three SDUs
       and is never granted until the end. Then released, drained and checked.
     - R1, R4
   * - ``+test=small``
     - The workload with 64-byte SDUs only (at most six a bearer in each
       refill).
     - R9 (rate limit)
   * - ``+test=resets +verilator+rand+reset+2 +verilator+seed+7``
     - Starts from random state. Core reset alone, ring reset alone and both
       together, each at its minimum length, in mid-traffic. A grant on every
       port, an SDU and a ring command are offered from the first cycle after
       each reset. Then a core reset is placed at every ``clk`` cycle over
       the life of one configure command.
     - R5, reset rules
   * - ``+test=segment``
     - Directed vectors from the model (see below), compared beat by beat.
     - R3, second review cases 3 and 5
   * - ``+test=order``
     - Ten same-cycle grant pairs on one bearer with one 64-byte SDU, then
       those two ports idle while the others move 48 KB through the buffer.
       Ten rounds of a 4 KB grant, a B = 8 grant and a 2,000-byte grant on one
       lane. Lane 0 held with twelve reservations of bearer 30 while lane 1
       waits behind a later reservation of the same bearer and lane 2 streams
       bearer 31. Twelve grants offered in the cycle of their SDU's tlast with
       three lanes streaming. Such a grant may or may not see that SDU, and
       the bytes it carries are checked either way.
     - R2, R4, R8, second review cases 1 and 2
   * - ``+test=flush``
     - Configure refused on a bearer with an SDU queued and accepted once it
       is empty. Then 240 configures of an empty bearer, each with a grant
       for it offered one cycle later than in the one before, so that the
       check falls before, during and after the pending reservation. A refused
       configure must leave LCID and SN size unchanged, and an accepted one
       must apply them. Flush of a bearer with six SDUs, with lane 2 held
       and 30 reservations of the bearer in it. Grants after the flush,
       BEARER and AVAIL read back, configure refused while the flush is
       pending, then accepted without a core reset. 48 KB of traffic
       afterwards shows that the passed payload was freed.
     - R6, second review case 4
   * - ``+test=wrap``
     - Four bearers of 1500-byte SDUs move 72 KB (576 blocks) through the
       256 payload blocks while grants of 800 B take them, with data checked.
       Each bearer gets twelve SDUs, so its ninth reuses descriptor slot 0.
     - R7
   * - ``+test=ring``
     - ID at every hop, read slot untouched at hops 5 to 7, SCRATCH in every
       lane, unknown addresses, CONFIG, COMMAND read-back, BEARER, AVAIL and
       SN through read commands before and after grants, PDU_COUNT against
       the bench's own count, and SCRATCH after a ring reset.
     - Ring registers, hops arithmetic
   * - ``+test=bearers``
     - Lane 0 is held with twelve pieces of bearer 16 in its job entries,
       and port 0 is offered grants of bearers 17 to 31 behind them. The
       lane takes them up to its share and its port then waits (see
       `Held lane at its share`_), while 64 more bearers of 64-byte SDUs
       are granted on lanes 1 to 3 for 4,000 cycles through the entries
       left. Then bearer 0, the eight bearers one bit away from it, 255 and
       the eight bearers one bit away from 255 each hold three SDUs at once,
       twice over. Then sixteen bearers are flushed in two rounds of eight
       while lane 2 holds three reservations of each, with a grant after
       each flush. Then 128 two-block SDUs fill all 256 payload blocks
       without a grant, and one more SDU must wait until grants free blocks.
       Last, after a core reset, the four lanes are held with fifteen
       bearers between them, and twenty new bearers send one SDU each
       through the one entry left. Each SDU must be taken within 2,000
       cycles, and a grant for each of them on lanes 1 to 3 must then
       finish.
     - R1, R6, R7 (descriptor and context rows), mutants 27, 28 and 95 of
       the first mutant run, top mutant 1 of the third
   * - ``+test=held``
     - Lane 0 is held and takes 24 grants of a plug bearer, four grants
       accepted while their own 600-byte SDU is still on the ingress port,
       and 64 grants for 40 more bearers, 92 grants for 45 bearers in all.
       Up to four of these bearers are then flushed (see `Flushes behind a
       held-back port`_). Ports 1 to 3 and ingress run
       mixed traffic on 48 other bearers for six windows (see `Held lane
       limits`_). Then lane 1 gets a grant for a bearer that lane 0 holds,
       which must not be served while lane 0 is held. Payload blocks are
       filled to 256 and one more SDU must wait until lanes 2 and 3 free
       blocks. A bearer that lane 0 holds gets seven SDUs. Of its eighth
       SDU at most two beats may be taken, and nothing of another bearer's
       SDU behind it. After the
       release, lane 1's grant must be served, every flush must have ended
       with the bearer empty and its SN past its SDUs, and every byte is
       checked.
     - Architecture revision (isolation of a held lane), V1, V2, V3
   * - ``+test=flush_held``
     - The pipeline model's flush deadlock at the array's sizes. Lanes 0
       and 1 are held, lane 1 with a plug and then a reservation of bearer
       92, lane 0 with a plug, one reservation of lane 1's plug bearer and
       reservations of thirteen bearers. Those fourteen bearers are
       flushed. An SDU of a seventeenth bearer then needs an entry, and
       bearer 92 is the only one that can be parked. The seventeenth bearer
       is then granted on lane 0 and flushed too, so fifteen flushes wait. Lane 1 is
       released and must serve its head, bearer 92's reservation, within
       6,000 cycles while lane 0 stays held. After lane 0's release every
       flush must have ended, and every byte is checked.
     - V4, flush deadlock of the pipeline model

The runs below close the gaps that release 1.0 listed, and the last three
aim at the three spine faults of release 1.1 (`Fixed misses`_). Each was
seen to fail on a fault patched into a copy of the RTL (``tests/faults/``,
run with ``scripts/fault_run.sh``), named in its record.

.. list-table::
   :header-rows: 1

   * - Run, entry
     - What it does
     - Covers, record
   * - ``snwrap12``, on ``wrap+ring``
     - Bearer 230 (12-bit SN) sends 4,093 one-beat SDUs, then five SDUs
       across the wrap, cut so that one grant carries the last segment of
       SN 4,095 and the first of SN 0, with a read command after each
       grant. 64 SDUs follow.
     - SN wrap, SN registers (``runs/stream_runs.rst``)
   * - ``snwrap18``, seed sweep only
     - The same across SN 262,143 to 0 (262,144 SDUs, 1.39 million
       cycles, ``tb/sweep_entries.txt``)
     - 18-bit SN wrap
   * - ``longsdu``, on ``order``
     - SDUs of 4,001 to 9,000 bytes that end on block and bank boundaries,
       segmented over grants on all four lanes with budgets of 4,104 to
       65,535 bytes, then random long SDUs and budgets
     - Largest SDU and budget
   * - ``flushin``, on ``segment``
     - A flush while an SDU arrives, with and without the flush waiting for
       a held lane, repeated flush commands (back to back, while one waits,
       after one ends) and repeated read commands
     - Flush rules, ``STATUS`` busy
   * - ``padding_order``, on ``order``
     - Nine rounds in which three ports take grants of one bearer around
       an SDU's tlast, so that port 0's range falls in the next SDU's header
       bytes and is reserved after port 1's open grant
     - The backpressure miss of RTL 1bdcaba (``runs/backpressure_miss.rst``)
   * - ``share_s2``, on ``bearers``
     - A grant held back in port 0's registers while port 1's grant of the
       same bearer is reserved first. Port 1 must take the bearer's first
       range and port 0 must start where it ended.
     - Share review S2 (``runs/share_runs.rst``)
   * - ``share_s3``, on ``order``
     - Sixteen bearers held in four held lanes are flushed and one is
       parked by a new bearer. Each must read ``BEARER[9]`` and
       ``BEARER[10]`` as the note gives, and every flush must end after
       the release.
     - Share review S3
   * - ``share_s4``, on ``held``
     - Lane 3 holds a bearer that port 0 streams, while held lane 0 is
       offered fourteen more bearers and must take its full share. A probe
       outside the sign-off bench counts the cycles that reach the case.
     - Share review S4
   * - ``share_p1``, on ``stall``
     - 64 reservations of one bearer in each of the four held lanes (256),
       twenty new bearers through the table, then every grant served
     - Design review P1
   * - ``share_flush``, on ``flush_held``
     - A waiting flush in each of the sixteen bearer-table entries, each
       read and granted while it waits
     - Mutant 92 of the first mutant run
   * - ``conf_first_beat``, on ``segment``
     - CONFIG of LCID 47 with an 18-bit SN, then 71 configures, each of a
       bearer untouched since the core reset, with a 58-byte SDU of that
       bearer offered 0 to 70 cycles after the COMMAND data word. STATUS
       must count each configure once, and a grant of 65,535 bytes 64
       cycles after the tlast must carry the SDU whole behind the header
       of the setting that STATUS reports (refused or done).
     - Configure against a first beat (``runs/release_1_2.rst``)
   * - ``fill_turns``, on ``stall``
     - Every grant port is kept busy with grants for 64 bearers outside
       the bearer table. Meanwhile every offered SDU beat of 40 other
       bearers must be taken within 200 cycles, a one-beat SDU's grant
       accepted 64 cycles after its tlast must carry it (six bearers), and
       read, flush and configure commands on bearers outside the table
       must be seen done within 150 ring cycles, the bench's own three ring
       accesses of 15 ring cycles each included.
     - Fill-engine turns
   * - ``ring_reset_command``, on ``wrap+ring``
     - A ring reset 0 to 100 cycles (steps of 5) into a read that waits for
       the context sweep, and 0 to 25 cycles into a flush that waits for
       the fill engine behind missing grants. Right after the ring reset a
       configure of an untouched bearer must be done, read back with its
       LCID, and counted once in STATUS.
     - Ring reset against a running command

Figures
-------

The window for the throughput figures is the set of cycles in which every
lane holds work. A lane holds work from the cycle its grant port accepts a
grant until that grant's eog beat is taken. A run fails on a figure only
where the table says so. The other figures are printed for the record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Definition
   * - ``lane_beats_per_cycle``
     - workload
     - Output beats taken in the windows of all eight slots over four times
       their total length. The specification asks for 0.9, and the run
       does not fail below it.
   * - ``first_burst_lane_beats_per_cycle``
     - workload
     - The same for the first slot alone, which stands for the earlier
       workload's single burst after its prefill
   * - ``ingress_beats_per_cycle``
     - workload
     - Ingress beats accepted in the same windows over their length. The run
       fails if it is zero.
   * - ``held_ingress_beats_per_cycle``
     - held
     - Ingress beats over the six windows while lane 0 is held
   * - ``grant_latency_cycles``
     - latency
     - Worst of the four ports, counted from the edge that accepts the grant to
       the first edge at which the lane's valid is high. The run fails above
       15 cycles, the interface note's bound (the specification's limit is
       20).
   * - ``small_lane_beats_per_cycle``
     - small
     - As ``lane_beats_per_cycle``, with 64-byte SDUs only. The first slot's
       figure is ``first_burst_small_lane_beats_per_cycle``.
   * - ``stall_other_lane_beats_per_cycle``, ``stall_ingress_beats_per_cycle``
     - stall
     - Beats of the three free lanes over three times the 10,000 cycles, and
       ingress beats over the same cycles
   * - ``lone_stream_beats_per_cycle``
     - latency
     - Worst of the four lone 4 KB grants, beats over the cycles from the
       first beat offered to the eog beat. The run fails below 0.9, the
       lane rate of the plan, because a lone grant shares the banks with
       nothing.
   * - ``resume_stream_beats_per_cycle``
     - latency
     - Worst of the four ports over the 28 grants that start in the last
       beat of a block, beats over the cycles from the first beat of the
       first of them to the last beat. The run fails below 0.9.
   * - ``resume_latency_cycles``
     - segment
     - A lone grant that resumes 1,300 bytes into a 1500-byte SDU, counted
       as ``grant_latency_cycles``. The run fails above 20 cycles, because
       the resume path must not walk the block chain before its first read.

Workload slots
--------------

Ingress brings 16 bytes a cycle against the 64 that the lanes take, so the
lanes' rate can only be a burst rate out of queues filled earlier in the
slot. Each of the eight slots therefore has two phases.

#. Refill. SDUs of 64, 576 and 1500 bytes, sizes drawn at random from the
   three, go round-robin to bearers 0 to 31 until their unreserved bytes
   reach 24 KB, with at most six SDUs a bearer and at most 240 of the 256
   blocks in use. A partly sent SDU keeps all its
   blocks, and without the block limit ingress could wait for grants that
   come only later. The bench waits until every SDU is written.
#. Burst. Each port gets grants of random budgets from 64 B to 4 KB, each for
   a random bearer that still has unreserved bytes, until its ranges cover a
   quarter of the queued bytes. A port's last budget is cut to the rest of
   its quarter, 64 B at least. All grants are offered at once. Meanwhile
   ingress writes SDUs for the next slot, at most four open a bearer. The
   slot ends when every lane is idle.

A slot's window is about 450 cycles. An earlier version of the burst counted
each grant's whole budget against the port's share, so a budget larger than
its bearer's queue ended the burst early and the windows were 40 to 260
cycles long. The fixed start-up of about 18 cycles from the first grant to
the first beat then held the figure near 0.80.

Over seeds 1 to 16 at commit e32ee37, whose bench was last changed in
b0ecc8e and whose RTL is that of 3c4b073 (Verilator):

.. list-table::
   :header-rows: 1

   * - Figure
     - Min
     - Mean
     - Max
   * - ``lane_beats_per_cycle``
     - 0.917
     - 0.927
     - 0.939
   * - ``first_burst_lane_beats_per_cycle``
     - 0.899
     - 0.927
     - 0.948
   * - ``ingress_beats_per_cycle``
     - 0.634
     - 0.689
     - 0.739
   * - ``small_lane_beats_per_cycle``
     - 0.710
     - 0.719
     - 0.732
   * - ``held_ingress_beats_per_cycle``
     - 0.773
     - 0.784
     - 0.796

The same figures on bench 6328d66 and RTL a7e6192, before the lane share,
were 0.915, 0.924 and 0.930 for ``lane_beats_per_cycle``, 0.668 to 0.736
for ingress and 0.719 to 0.735 for the small run, so the share costs the
mixed workload nothing measurable. On RTL 1bdcaba, before the aligner
change of 7a3007d, ``lane_beats_per_cycle`` was 0.914 to 0.932 (mean 0.924).

The eight windows add up to 3,332 to 3,613 cycles. The single burst of the
earlier workload gave 0.914 at seed 1 on the same RTL.

Held lane limits
----------------

The held run counts, in each of six windows of 1,000 cycles, the grants that
ports 1 to 3 accept and the beats that lanes 1 to 3 give, and the ingress
beats. It fails a window in which any of lanes 1 to 3 takes fewer than 4
grants or gives fewer than 40 beats, or ingress takes fewer than 100 beats.

The limits come from what feeds the lanes. Ingress takes at most one beat a
cycle and the three lanes share it, so a lane that keeps up gives about 300
beats a window. Grants run from 64 to 600 bytes, at most 38 beats each, so
300 beats are at least 8 grants. The limits are about an eighth of these
rates, which leaves room for a lane share that makes a port wait while one
of its bearers is served, while a port or ingress that stops for most of a
window fails it. On RTL 3c4b073 with bench b0ecc8e, over seeds 1 to 16,
the windows gave 20 to 52 grants and 64 to 573 beats a lane and 738 to 830
ingress beats.

The held lane's own port need not take all 92 grants, since the lane share
makes it wait. On RTL 1bdcaba and 3c4b073 it took 35 at every seed, naming 11 bearers
besides the plug, with 57 left at port 0. Three of the four bearers
102 to 105 were flushed. Bearer 105's only grant was one of the two kept
in port 0, so it is left out (see `Flushes behind a held-back port`_).

Held lane at its share
----------------------

The interface note holds a port back only while its lane holds 2 or more
bearers and the sum over the four lanes of the greater of 2 and the lane's
holdings is 16 or more. With lanes 1 to 3 idle, held lane 0 is held back
once it holds 10 bearers, and its port keeps up to two more accepted grants
in its registers. The bearers run offers port 0 twelve grants of bearer 16
and one grant each of bearers 17 to 31, and waits until port 0 has taken
nothing for 500 cycles. Bearer 16 may still hold a place with its last
pieces, so the grants taken must name 9 to 12 of bearers 17 to 31. The run
fails above 12, where the share is not kept, and below 9, where the port
waits before its lane reaches the share.

Lanes 1 to 3 then take grants of 64 more bearers for 4,000 cycles. The run
fails if they take fewer than 50, or if port 0 takes a grant in this time.
Lane 0 serves nothing while it is held, so its holdings cannot fall and its
port must stay held back.

On RTL 1bdcaba and 3c4b073 with bench b0ecc8e, port 0 took grants of 11 of
bearers 17 to 31 at every seed from 1 to 16 and left 4 waiting, and lanes 1 to 3 took
372 to 381 grants in the 4,000 cycles. Before the share, with the table's
two parking slots, lane 0 took all fifteen and the other lanes took 366 to
375.

The last part of the run needs fifteen bearers held at once, which one lane
can no longer reach. Lane 0 holds its plug, bearer 16, and bearers 17 to 24,
and lanes 1 to 3 each hold a plug and one bearer behind it. The sum of the
shares is then 15, so no port is held back, and the run fails if a port
stops with grants waiting. The one entry left turns over as before, and the
victim search pointer passes every place. Lanes 1 to 3 are released before
the grants of the twenty new bearers.

The sixteen flushes of the third part likewise run in two rounds of eight
bearers, with three grants of each in held lane 2, so that lane 2 never
holds more than eight. The flush mark is read for every bearer whose
unserved reservation still carries bytes, since a flush with only empty
reservations left runs at once.

Eighth SDU of a bearer
----------------------

``sdu_tready`` is driven from a flop, so the array can take up to two beats
of an SDU whose bearer already holds seven before it falls. Those beats wait
inside, and nothing more of any SDU is taken until a slot frees. The held
run offers the eighth SDU (four beats) and an SDU of another bearer behind
it, and fails if more than two beats are taken in the next 2,000 cycles or
if the eighth SDU completes.

Flushes behind a held-back port
-------------------------------

A grant that waits in a held-back port's registers has no reservation yet.
A flush of its bearer does not wait for it, and the grant is reserved after
the flush mark, so it takes nothing. The checker places a flush mark in the
bearer's history in acceptance order and would expect that grant's bytes.
The held and flush_held runs therefore flush only bearers with no grant
among the last two that a waiting port accepted.

Before this change the held run at seed 1 flushed bearer 105, whose only
grant was kept in port 0, and failed twice. The grant fitted no reservation
order, and ingress took a beat while the bench counted all 256 blocks in
use, because the flush had already freed bearer 105's block.

How the checker works
---------------------

Every taken beat goes to a parser for its lane. The lane's grants are known
in the order its port accepted them, so the parser knows each subPDU's bearer,
budget, carrier, LCID and SN size. It checks:

- carrier on every beat, pad zero except on the eog beat, byte enables (all
  ones except on a subPDU's last beat, a run from bit 0 there),
- the empty beat (no bytes, first and last low, eog high, pad equal to *B*)
  only for a grant without subPDUs,
- MAC subheader R, F and LCID, the L field against the bytes that follow,
  D/C, P, the reserved bits of an 18-bit header, SI against SO and length,
- every payload byte. SDU bytes are a hash of a per-SDU number and the byte
  offset, so they are recomputed and never stored. The SDU is found from the
  bearer and SN,
- no subPDU without payload, no payload past the SDU's end, and within a grant
  each subPDU after the first starting at SO 0 of the next SDU,
- on eog, the grant's bytes against *B* and pad equal to *B* minus those
  bytes,
- outputs held unchanged while valid waits for ready, and no unknown bits on a
  taken beat.

Each finished grant is then placed in its bearer's reservation history. For
every bearer the checker keeps the SDUs sent (length, header size and start in
the virtual stream) and the grants accepted for it in acceptance order. A
state of the history is the reserved end of the stream and the number of SDUs
known to be credited. To take the next grant, the checker tries the first open
grant of each port and every credit count that the grant can have seen, cuts
the range ``[reserved end, reserved end + L)`` with L = min(*B* - 8, avail)
exactly as the interface note describes, and compares the cut with the
subPDUs seen (SDU, SO and length of each, and total bytes). The credit counts
tried for a grant are bounded as described in `Credit visibility`_.

While another port's grant of the bearer is still open, the state without
the finished grant is kept as well, since the open grant may have been
reserved first. Until bench 4207adb the checker kept it only where the
open grant's range could be empty, which lost a legal order and gave the
backpressure miss of RTL 1bdcaba (see `Misses`_).

In most cases one cut fits and one state remains, so the check is the exact
expected cut, not only consistency. More than one state is kept only where
the ports leave the order open (two ports taking grants of one bearer close
together) or where credit timing leaves the available bytes open. A grant
that fits no state fails the run and the bearer is not followed after that.
Flush marks and flush completion are placed in the history by the flush and
bearers runs, since the array's flush point is seen only through the ring.

At the end of every run that drains, the bench grants 4 KB to each bearer
until nothing is left, then checks that every grant was placed, that the
reserved end equals the end of every bearer's stream, and that every byte of
every SDU that no flush passed was sent exactly once.

The ring is checked on every word. Between accesses the bench drives idle
words of a pattern of its own (bit 15 low), and every word at ``ring_out``
must equal the word at ``ring_in`` five ring cycles earlier, with hops less 5
on a command. The data slot of a read at hops 0 to 4 is the only word left
out, and each access checks it against the register it reads. The check
starts 12 ring cycles after a ring reset ends. The count of completed
commands in ``STATUS`` must rise by one over each command.

Credit visibility
-----------------

The interface note (section Ingress port) requires a grant to see every SDU
whose tlast was accepted 64 or more cycles before the grant was accepted, and
forbids it to see one whose tlast was accepted after the grant's reservation.
The reservation is not visible at the ports, so the bench bounds it by the
grant's first output beat.

A reservation goes to its lane on the ``resv_`` ports, comes back to the spine
as the lane's ``head_``, returns to the lane as a piece on ``job_`` and leaves
on ``pdu_``. The interface note (section Lane partition ports) drives each of
these from a flop and samples it into a flop. A reservation that is
registered at edge R therefore reaches the lane at R + 1, the spine at R + 2
and the lane again at R + 3, and the first beat's valid is seen by the bench
no earlier than edge R + 4. We call these three crossings the pipeline's
minimum depth (``MIN_DEPTH`` in the bench).

With A the edge that accepted the grant and V the first edge at which the
bench sees valid high for the grant's first beat, the checker tries every
credit count from the SDUs whose tlast was accepted at edge A - 64 or earlier
up to the SDUs whose tlast was accepted at edge V - 4 or earlier. It also
never lets a grant see fewer SDUs than a grant of the same bearer reserved
before it. The upper bound is loose: a lone grant is offered about 15 cycles
after its acceptance, while the reservation follows the acceptance by two or
more cycles, so an SDU that completes in between may go either way. Under
back-pressure V can be far later than the reservation, and the bound is then
weak.

A copy of the bench that records every tlast 100 cycles earlier than it was
accepted, and one that records it 100 cycles later, were each seen to fail
(see `Seeds`_).

Seeds
-----

At commit e32ee37 (bench b0ecc8e, RTL 3c4b073, with the aligner change of
7a3007d and the read of a parked bearer of 3c4b073), all 192 runs passed:
every entry of the sign-off bench list at seeds 1 to 16, built from a clean
copy of the commit with the usual C++ optimization and run four at a time
with ``+period_ns=1``. No run took more than 2.6 s. The backpressure failure
below was not seen there, and its cause was not found, so it may be hidden
rather than fixed.

The final bench (ef4eebb, unchanged since) was swept by run W1 with
``scripts/bench_sweep.sh`` of c14c2ae on RTL 3c4b073. The script
builds the bench with Verilator and the sign-off's options, runs every
entry of the sign-off list at seeds 1 to 16 four at a time, and passes only
when all 192 runs end with BENCH PASS. All 192 passed, with the same
figures as the sweep of e32ee37:

.. list-table::
   :header-rows: 1

   * - Figure
     - Minimum
     - Mean
     - Maximum
   * - ``lane_beats_per_cycle`` (workload, eight slots)
     - 0.917
     - 0.927
     - 0.939
   * - ``first_burst_lane_beats_per_cycle``
     - 0.899
     - 0.927
     - 0.948
   * - ``ingress_beats_per_cycle``
     - 0.634
     - 0.689
     - 0.739
   * - ``small_lane_beats_per_cycle``
     - 0.710
     - 0.719
     - 0.732
   * - ``held_ingress_beats_per_cycle``
     - 0.773
     - 0.784
     - 0.796
   * - ``grant_latency_cycles``, ``resume_latency_cycles``
     - 15
     - 15
     - 15

The same build with ``BENCH_EXTRA=+watchdog=100`` at seed 1, a watchdog
that every run reaches, failed all twelve runs and the sweep with them.

Run W2 swept the same twelve entries at seeds 1 to 64 on commit 6c58ef9
(bench ef4eebb, RTL 3c4b073). 765 of the 768 runs passed. ``backpressure``
passed at every seed, and ``stall`` failed at seeds 41, 48 and 52 on its
own stimulus (see `Misses`_).

Run W3 swept the final bench at seeds 1 to 64 on commit b82299c (bench and
checker of 4207adb with the new runs joined onto the entries, RTL of
4923b93, SRAM models of 0e8c7d5), with ``SWEEP_LONG=0``, three runs at a
time. All 768 runs passed. The 18-bit SN wrap ran at seeds 1 to 4 on the
same commit (and at seeds 1 to 8 in ``runs/stream_runs.rst``) and passed.

Run W4 swept the bench of commit d96cab3 (the RTL of release 1.1, with
the PDU_COUNT and configuration handshake fixes) at seeds 1 to 64 the same
way, with ``SWEEP_LONG=0``, six runs at a time. All 768 runs passed, with
the figures of W3 to the last digit for the mixed workload, first burst,
ingress and small-SDU rates and the latencies. In the same build the
18-bit SN wrap (``snwrap18``) ran at seeds 1 to 4 and passed, each in
about 1,386,000 cycles and two minutes.

.. list-table::
   :header-rows: 1

   * - Figure (W3, 64 seeds)
     - Minimum
     - Mean
     - Maximum
   * - ``lane_beats_per_cycle`` (workload, eight slots)
     - 0.914
     - 0.926
     - 0.939
   * - ``first_burst_lane_beats_per_cycle``
     - 0.893
     - 0.926
     - 0.948
   * - ``ingress_beats_per_cycle``
     - 0.634
     - 0.697
     - 0.739
   * - ``small_lane_beats_per_cycle``
     - 0.709
     - 0.720
     - 0.736
   * - ``held_ingress_beats_per_cycle``
     - 0.765
     - 0.784
     - 0.802
   * - ``stall_other_lane_beats_per_cycle``
     - 0.298
     - 0.302
     - 0.307
   * - ``stall_ingress_beats_per_cycle``
     - 0.808
     - 0.816
     - 0.822
   * - ``grant_latency_cycles``, ``resume_latency_cycles``
     - 15
     - 15
     - 15

Run W6 swept the bench of commit 824b5bb (the spine mends of 7ab186c and
the three race runs joined onto their entries) at seeds 1 to 64 the same
way. 767 of 768 passed, and ``stall+share_p1+fill_turns`` failed at seed 47
on the checker's history limit for the bearers whose grants miss the table
(`Fixed misses`_). Run W8 swept the bench of commit 3fc5b75, which takes
those bearers out of the history while their grants run, at seeds 1 to 64,
six runs at a time. All 768 runs passed. The fill-engine turns raise the
ingress rate. The other figures stay within W3's range, and the mixed
workload meets 0.9 at every seed. In the same build the 18-bit SN wrap
(``snwrap18``) ran at seeds 1 to 4 and passed. Run W10 swept the bench and
RTL of 0818f92 (the busy copy's synchronizer behind its wrapper) at seeds
1 to 64, eight runs at a time: all 768 runs passed, with every figure of
the table equal to W8's.

.. list-table::
   :header-rows: 1

   * - Figure (W8 and W10, 64 seeds)
     - Minimum
     - Mean
     - Maximum
   * - ``lane_beats_per_cycle`` (workload, eight slots)
     - 0.912
     - 0.926
     - 0.935
   * - ``first_burst_lane_beats_per_cycle``
     - 0.892
     - 0.926
     - 0.948
   * - ``ingress_beats_per_cycle``
     - 0.696
     - 0.729
     - 0.755
   * - ``small_lane_beats_per_cycle``
     - 0.703
     - 0.714
     - 0.725
   * - ``held_ingress_beats_per_cycle``
     - 0.765
     - 0.783
     - 0.802
   * - ``stall_other_lane_beats_per_cycle``
     - 0.298
     - 0.302
     - 0.307
   * - ``stall_ingress_beats_per_cycle``
     - 0.808
     - 0.816
     - 0.822
   * - ``grant_latency_cycles``, ``resume_latency_cycles``
     - 15
     - 15
     - 15

Before that, bench commit b0ecc8e was run on RTL commit 1bdcaba, the lane share and
parked flush of b820c88 with the reservation landing of 1bdcaba. The bench
was built from a clean copy of commit b0ecc8e with the usual C++
optimization, and every entry of the sign-off bench list ran at seeds 1 to
16, four at a time, with ``+period_ns=1`` and the random start seed equal
to the run's seed in the resets run. 191 of the 192 runs passed. No run
took more than 2.6 s.

.. list-table::
   :header-rows: 1

   * - Entry
     - Failing seeds
     - Check that fails
   * - ``backpressure``
     - 5
     - The checker's reservation order. Bearer 11's grant on port 0 (B
       1,471, accepted at cycle 7,548, first beat at 7,809) carries the last
       557 bytes of SDU 12 from SO 943, while the only state left has the
       bearer reserved to stream offset 8,208 with 12 SDUs credited. The
       range therefore does not start at the bearer's reserved end, and the
       checker found no open grant of the bearer on another port that could
       have been reserved first. The checker cuts every range as the
       interface note describes, so the run is kept as a miss. The cause is not found yet. The backpressure code of
       the bench is unchanged since bench 6328d66, which passed all sixteen
       seeds on RTL a7e6192, so the change is in the RTL since then or in a
       reservation order of the lane share that the checker does not try.
   * - the other eleven entries
     - none
     -

Before the lane share, bench commit 6328d66 was run on the RTL of commit
a7e6192 (unchanged up to e324cfc), with each of the twelve entries at seeds 1
to 16 and the random start seed equal to the run's seed in the resets run. The
held and flush_held entries and the bad inputs below were repeated with bench
commit 7e5c73e, with the same results. The bench was built with the C++
optimization off to save build time, which changes no cycle. 170 of the 192
runs passed, and ten entries passed at every seed.

.. list-table::
   :header-rows: 1

   * - Entry
     - Failing seeds
     - Check that fails
   * - ``held``
     - 1 to 16
     - The isolation limits, in all six windows. Port 0 takes the plug, the
       four arriving grants and reservations of 16 more bearers, and then
       stops with 48 grants waiting. From then on no port takes a grant and
       ingress takes no beat until lane 0 is released. This is the fault
       that the architecture's revision names: with eighteen bearers held
       (sixteen entries and two slots) a miss finds no victim and holds the
       arbiter. The outcome checks are skipped, since they need the other
       lanes. After the release every flush ends and every byte is right.
   * - ``flush_held``
     - 1 to 16
     - Lane 1 does not serve bearer 92's reservation while lane 0 is held.
       BEARER reads 0x0000 for bearer 92 before lane 1's release, so it is
       parked, and the fifteen waiting flushes pin every entry but lane 0's
       head. This is the flush deadlock of the pipeline model. After lane
       0's release every flush ends and every byte is right.
   * - the other ten entries
     - none
     -

With lane 0 holding fewer bearers (``+test=held +held_bearers=8``, 12
bearers behind the plug and four flushes), the isolation limits and the
outcome checks for a shared bearer and for full payload blocks pass on this
RTL at seed 1, and one check fails. The array takes the first two beats of a
bearer's eighth SDU, 64 cycles after its seventh SDU's tlast, and only then
holds ``sdu_tready`` low, until lane 0 is released. The interface note has
``sdu_tready`` low while the bearer of the SDU's first beat already holds
seven SDUs, so the held run reported this as a fault. The held run now
allows those two beats (see `Eighth SDU of a bearer`_), and on RTL 1bdcaba
it saw exactly two at every seed.

The earlier sweeps follow. Every run was repeated with seeds 1 to 16 in Verilator, with the random
start seed equal to the run's seed in the resets run. The sign-off flow runs
seed 1 only, where every run passes. At RTL commit 207e832, with this bench
less its last change to the bearers run, 187 of the 192 runs passed. Every
failure is the same fault of the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Failing seeds
     - Cause
   * - ``backpressure``
     - 5, 7, 8, 11
     - A grant with bytes available gives the empty beat (B 332, 131, 224
       and 257 on port 1)
   * - ``workload``
     - 10
     - The same, with B 1,517 on port 2 and 1,408 bytes unreserved
   * - the other ten runs
     - none
     -

The earlier RTL commit db00bf0 also failed resets seeds 3, 4, 6 and 15 on an
assertion of the spine's grant input that sampled the random start state.
Once that was fixed, the same seeds showed lane valid high on the second
edge of the power-up reset. That was the bench's fault. It held ``rst_n``
low from time 0, so the reset synchronizer's asynchronous assert had no
falling edge and acted only at the first ``clk`` edge. Both pins now fall
0.1 ns after time 0.

Before the bench took the revised visibility rule, nine more runs failed at
db00bf0 (workload 5, 8, 13, 15 and 16, stall 4 and 5, small 9, resets 11),
each on a grant that carried an SDU whose tlast was accepted after the
grant. The revised rule allows all nine.

The two bench copies of `Credit visibility`_ were run with seed 1. The copy
with every tlast recorded 100 cycles early failed workload, order and stall
on grants that were refused an SDU the copy held to be due, and the copy
with every tlast recorded 100 cycles late failed workload and order on
grants that carried an SDU the copy held to be unseen.

Directed vectors
----------------

``python3 model/rlc_model.py vectors --out tests/cases`` writes
``segment_ops.hex`` (configure, SDU, wait and grant operations) and
``segment_beats.hex`` (every expected beat with its lane) for the segment run.
The cases are grants that end at every offset 0 to 8 of an SDU's header span
with 12-bit and 18-bit SNs, ranges that end inside the first SDU's header,
budgets of 0, 1, 8 and 9 bytes, middle segments and a grant across several
SDUs, *B* = 4,096 on a 500-byte queue, and a lone grant resuming 1,300 bytes
into a 1500-byte SDU. The bench waits 150 cycles after the SDUs of a case
before it grants, so the model may take every SDU as credited. The segment run
compares the lane beats with these vectors and also runs the checker above.

``python3 model/rlc_model.py selftest`` runs the model on hand-worked cases:
the empty beat, header padding, first and last segments with their header
bytes in both SN sizes, pad with *B* = 4,096, the same-cycle pair, and every
budget from 9 to 700 bytes on a mixed queue with no byte lost or repeated and
no grant above *B*.

The checker was seen to fail on bad input. A copy of the bench that flips one
payload byte on the ingress wire failed with a payload mismatch and a grant
that fits no reservation order, and a copy that records a budget 16 bytes
above the one it drives failed on the pad check.

Bad inputs for the new checks
-----------------------------

Each check of the held and flush_held runs was seen to fail on a bad input,
with seed 1, bench 7e5c73e and RTL a7e6192. ``+bench_fault=NAME`` plants the fault in the
bench. The held runs use ``+held_bearers=8``, and the flush_held runs
``+flush_count=4``, with which the flush_held run passes on this RTL (bearer
92 stays resident). The last three rows were seen to fail with seed 1,
bench b0ecc8e and RTL 3c4b073 (commit e32ee37), with no other plusarg.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Isolation limits (grants, beats, ingress)
     - ``stop_ports``: the bench offers no grant on ports 1 to 3 and no SDU
       during the windows
     - Six window failures naming lanes 1 to 3 and ingress
   * - A shared bearer's later reservation waits
     - ``shared_other``: lane 1's grant names bearer 5, which lane 0 does
       not hold
     - "lane 1 served a later reservation", then "not served after lane 0's
       release"
   * - No free block stops ingress
     - ``spare_block``: the fill leaves two blocks free
     - "ingress took a beat with all 256 blocks in use"
   * - Seven SDUs stop ingress
     - ``six_sdus``: the bearer gets six SDUs before the one that should
       wait
     - The waiting SDU and the next bearer's SDU are taken (8 beats), and
       both seven-SDU checks fail
   * - Lane 1's head is served while lane 0 is held
     - ``hold_lane1``: lane 1 is not released
     - "lane 1 did not serve its reservation of bearer 92"
   * - Every flush ends after the release
     - ``hold_lane0``: lane 0 is not released before the flushes are read
     - BEARER shows the flush pending on all six bearers, and lanes 0, 2
       and 3 do not finish
   * - Held lane 0 takes grants only up to its share (bearers run)
     - ``no_plug``: bearer 16's twelve grants are left out, so lane 0
       serves its reservations and holds none
     - "held lane 0 took grants of 15 bearers behind bearer 16, above its
       share of 10 and the 2 its port keeps"
   * - Port 0 takes no grant while lane 0 is held at its share (bearers run)
     - ``release_held``: lane 0 is released when the other lanes start
     - "port 0 took 4 grants while lane 0 was held at its share"
   * - At most two beats of an eighth SDU (held run)
     - ``six_sdus``
     - "ingress took 8 beats of an SDU whose bearer 101 held seven SDUs,
       above the 2 that may wait inside", and the eighth SDU completes

Stimulus timing
---------------

Every input changes a fifth of a ``clk`` period after the rising edge (ring
inputs 1 ns after the ``ring_clk`` edge), and outputs are sampled on the edge.
Inputs driven exactly on the edge raced with flops behind a buffered copy of
the clock, which then took the new value one edge early. On a netlist every
flop sits behind the clock tree, so the delay is kept for every run.

Running
-------

The sign-off flow builds the bench with Verilator. ``scripts/bench_sweep.sh``
builds it the same way, with the RTL file list and ``tb/rlc_array_tb.sv``
from the repository root, and runs every entry of the sign-off list over a
range of seeds. The earlier sweeps were built by hand with Verilator 5 and
``--binary --timing``. The project's make rule builds the bench with the
simulator instead, and its command is in ``tools/``. That rule runs one
test per simulation at one seed, so it cannot take the two-run entries of
the sign-off list, and it runs each of the fourteen tests on its own. The
held and flush_held runs passed in it at seed 1. ``+trace=N`` prints
lane, port and ingress state every N cycles, ``+watchdog=N`` changes the
watchdog (1,500,000 cycles), ``+cases=DIR`` reads the vectors from another
folder, and ``+ring_debug`` prints every ring word of each access.
``+slots=N`` sets the workload's slots (8). ``+held_bearers=N`` (40) and
``+held_flushes=N`` (4) set the bearers behind the held run's plug and how
many of them may be flushed, and ``+flush_count=N`` (13) the flushed bearers of
the flush_held run. ``+bench_fault=NAME`` plants one of the faults of `Bad
inputs for the new checks`_. No entry uses these.
``+no_ring_commands`` skips bearer commands and leaves every bearer at its
reset configuration. It is for bringing up traffic while the ring is broken,
and no run uses it.

All twelve runs take 4.3 s of simulation together in the sign-off bench check
(``tb_function2``), one core each. Seeds 1 to 16 of all twelve took 67 s of
CPU in Verilator.
With the held and flush_held entries, in a build without C++ optimization
on RTL a7e6192, seeds 1 to 16 of the twelve entries took 447 s together. No
run took more than 3.1 s, except resets at up to 10.2 s. With the usual
optimized build (bench 7e5c73e), seed 1 of the twelve entries gave the same
verdicts and the same workload figure (0.923), and the workload, held and
flush_held runs took 0.32 s, 0.17 s and 0.21 s.

Sign-off checks
---------------

The function checks of the sign-off flow were run at the top with four
threads, each into its own output folder. The first round used the bench of
commit 0e8c814 on the RTL of the working tree while it moved from commit
db00bf0 to 207e832. The second round (``tb_function2``, ``tb_mutants2`` and
``tb_coverage3``) used the bench of commit a068144 on RTL commit 207e832,
and ``tb_function3`` and ``tb_coverage2`` the bench of commit ee03fff.

.. list-table::
   :header-rows: 1

   * - Output folder
     - Checks
     - Result
     - Wall time
   * - ``tb_function``
     - lock, design, bench
     - pass, eleven runs
     - 39 s
   * - ``tb_mutants``
     - mutants
     - fail: 24 of 30 caught over all modules (80%, bar 85%), 16 of 20 in
       control logic (80%, bar 70%)
     - 780 s
   * - ``tb_coverage``
     - coverage
     - pass: lines 99.41% (1,841 of 1,852), branches 98.84% (765 of 774)
     - 48 s
   * - ``tb_function2``
     - lock, design, bench
     - pass, twelve runs, 4.3 s of simulation for all of them
     - 42 s
   * - ``tb_mutants2``
     - mutants
     - pass: 26 of 30 caught over all modules (86.7%), 18 of 20 in control
       logic (90%). Survivors 14, 18, 23 and 29, and 92 and 102 in control
       logic (102 is the first run's 103)
     - 675 s
   * - ``tb_coverage3``
     - coverage
     - pass: lines 99.57% (1,844 of 1,852), branches 99.10% (767 of 774)
     - 66 s
   * - ``tb_function3``
     - lock, design, bench
     - open: the bearers run of commit ee03fff fails on the RTL, as listed
     - 48 s
   * - ``tb_coverage2``
     - coverage
     - not judged: coverage needs every run to pass, and the bearers run of
       commit ee03fff fails
     - 51 s

A mutant run is the longest of the three, at about 13 minutes on four
threads, which leaves CI little of its 20 minutes for the other steps.

The ten survivors of the first mutant run and what answers them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 14
     - Reset of lane 1's acknowledge synchronizer of the PDU_COUNT crossing
       lost
     - None. After a core reset the handshake restarts a few cycles later,
       well inside the 16 ring cycles by which PDU_COUNT may lag.
   * - 18, 23
     - Read-data hold of a staging buffer half and of the context table
       stuck on
     - None. The macro models hold their read data until the next read, so
       the wrappers' hold cannot change an output in simulation.
   * - 27
     - Descriptor address bit 8 stuck at 0
     - Bearers run, bearers one bit apart (payload of bearer 255 wrong)
   * - 28
     - Reservation lookup no longer keeps its bearer-table entry from
       eviction
     - Bearers run, table churn (traffic never finishes)
   * - 29
     - Bit 0 of the bearer table's victim search stuck at 1
     - None yet. The changed first part of the bearers run was meant for it,
       and it has not been run against that part since the part was
       rewritten for the lane share. Open.
   * - 92
     - Flush mark of one bearer-table entry cleared at once
     - Bearers run, sixteen flushes (a grant after a flush carries bytes) on
       the first run's design, but it survived the second run, so the
       entry that it changes is not reached there. Open.
   * - 95
     - Flush bookkeeping always takes bearer-table entry 14
     - Bearers run, all 256 blocks filled (a beat accepted with no block
       free)
   * - 103
     - A configuration command starts again while it runs
     - None. The repeat follows the first run within a few cycles, before the
       ring can report it, and repeats the same operation.
   * - 107
     - Lane 0 never looks up the next piece's second block ahead
     - Latency run, back-to-back grants that start in the last beat of a
       block (0.739 beat a cycle on lane 0 against 0.947)

Mutants 27, 28, 92, 95 and 107 were first seen caught by a local build of
this bench against the mutated design of the first run, before the second
run. The lone 4 KB stream check (0.9 beat a cycle) was not seen to fail on
any input, since no mutant slowed it. The ring forwarding check was seen to
fail on mutant 21 of the first run (a lane forwarding commands with the
wrong hops), and the full-buffer check on mutant 95.

The fourth mutant run is the sign-off's mutant check on RTL 3c4b073 with
bench b0ecc8e, at the lane in sign-off S8 (``make signoff`` M2, commit
69ab7f6) and at the top in the CI run ``ci_top_function`` on commit
0e6ff80. At the lane 26 of
30 were caught over all modules (86.7%) and 18 of 20 in control logic
(90%). At the top 25 of 30 were caught over all modules (83.3%), which fails
the bar of 85%, and 19 of 20 in control logic (95%). One mutant of the
lane's full draw and one of each top draw were proved equivalent and are not
counted. The survivors of this draw and what answers them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - lane 4, lane 96
     - Reset of the byte enables (4) and of the last flag (96) of the output
       port's slots lost
     - Not caught. A slot is written by the beat that fills it before valid
       shows it, so only ``pduN_be`` or ``pduN_last`` while valid is low can
       change, and the interface note gives them only for an offered beat.
   * - lane 22
     - The read engine no longer takes the next block from a lookup that
       lands in a cycle without a request
     - Not caught. The same block is taken with the next request, so the
       same beats are read. Only the following lookup starts a few cycles
       later, and no rate figure moved.
   * - lane 24
     - Bit 3 of the block of the request register's next entry forced to 0
       while the read engine is stopped
     - Not caught. A stopped engine makes no request, so only
       ``rd_req_block`` while ``rd_req_valid`` is low changes. The draw
       names the ``state.busy`` branch, but in the mutated netlist the
       changed select is the stage buffer's stop.
   * - lane 27, top 4
     - A reservation that finds the grant queue empty no longer goes
       straight to the head registers (lane 0 for 27, lane 3 for 4)
     - Latency run. Every reservation then passes the input register, in
       the same order, one cycle later, and a lone grant's first beat comes
       16 cycles after acceptance. The interface note gives 15 cycles as
       the bound, and the run fails above it (bench ef4eebb).
   * - lane 100
     - The grant queue's second head register also loads when the first is
       empty
     - Not caught. That register is used only when the queue holds two
       heads, and it is loaded before that every time, so only ``head_``
       fields while ``head_valid`` is low can change.
   * - top 14
     - Lane 1's acknowledge synchronizer of the PDU_COUNT crossing keeps its
       first stage through a core reset
     - Not caught. The acknowledge reaches the core side one ``clk`` edge
       earlier after a core reset. The handshake moves by a cycle and
       PDU_COUNT takes the same values, well inside its 16 ring cycles of
       age.
   * - top 17, top 23
     - Read-data hold of lane 0's upper staging buffer half and of the
       context table always on
     - Not caught. The macro models keep their read data until the next
       read, so the held copy and the macro output are equal in every
       cycle.
   * - top 28
     - Bit 6 of lane 0's count of a parked bearer's reservations dropped
       when the bearer is installed again
     - Open at this draw. The argument then given, that a bearer with 64
       unserved reservations in lane 0 stands at the lane's head and so
       cannot be parked, is wrong: see `Answers to the survivors of release
       1.0`_.
   * - top 102
     - A configuration command starts again while it runs
     - Flush run, configure sweep. The repeat checks the bearer again two
       cycles after the first run. When the reservation that made the first
       run refuse is served in between, the repeat applies CONFIG while
       STATUS reports the command refused (offset 86 of 240).

Top mutants 102 and 28 and lane mutant 27 were applied to a copy of RTL
3c4b073, each behind a plusarg of its own, and 27 in all four lanes at once.
With bench e2bac1f the copy and the unmutated RTL were built and run with
``+period_ns=1``. Mutant 102 failed the latency+flush entry at seeds 1 to 4.
Mutant 27 passed it at seeds 1 to 4 with a grant latency of 16 cycles, and
mutant 28 passed all twelve entries at seed 1. The unmutated RTL passed all
twelve entries at seeds 1 to 4 (48 runs, at most 3.4 s each). The check that
the sweep met the reservation at some offsets and missed it at others was
not seen to fail. Five of the 240 offsets were refused at every seed.

The new sweep answers only mutant 102, which is in the control draw. The
latency run's bound of 15 cycles (bench ef4eebb) answers lane 27 and top 4:
with the direct path switched off by a plusarg in the same copy, the
latency+flush entry failed at seeds 1 to 4 with 16 cycles, and the
unmutated RTL passed all twelve entries at seed 1. The answer given above
for mutant 103 of the first run, that the repeat gives the same result, does
not hold for a configure that the first run refuses.

Run M3 ran the sign-off's lock, design, bench, coverage and mutant checks
at both levels on the working tree of commit b25c3d6, with bench ef4eebb.
Every check passed except the top's mutant check, which failed only on the
``signoff/pending`` row that had held its earlier score open. That row had
nothing left to hold and was removed afterwards (4ab3a94).

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all modules
     - Mutants, control logic
     - Lines
     - Branches
   * - top
     - 26 of 30 (86.7%), survivors 14, 17, 23 and 28
     - 20 of 20 (100%)
     - 99.6%
     - 99.1%
   * - lane
     - 27 of 30 (90%), survivors 4, 22 and 24
     - 18 of 20 (90%), survivors 96 and 100
     - 100%
     - 99.6%

The lane's release run S9 (commit 2d3edfe, bench ef4eebb) gave SIGNOFF PASS
with 28 checks, and its mutant draw caught 27 of 30, with the same survivors
as M3. ``make signoff`` M4 (commit 6817cd1, bench ef4eebb) then ran the
whole sign-off of both levels. The lane's S10 and the top's U7 gave SIGNOFF
PASS, and their function checks repeated M3's figures and survivors to the
last digit, as the draw comes from the RTL's text.

Answers to the survivors of release 1.0
---------------------------------------

Each survivor of the release draw now has a proof, a run that catches it,
or a stated reason why neither decides. The proofs are masked
equivalences in ``tests/formal/`` (``make survivor-proofs``, also in
``make test``): a lane unit against a copy with the mutant, compared in
every cycle where the interface note fixes the output, by k-induction. Each
harness fails on a bad input that changes a specified output. The team's
equivalence checker has no key that masks an output by a condition, so the
proofs run in SymbiYosys (``runs/survivor_answers.rst``).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Answer
     - Bad input
   * - lane 4, lane 96
     - Proved: ``out_port_lane4``, ``out_port_lane96`` (depth 4). Valid
       and every field while valid is high are equal.
     - ``survivor_bad_out_port``, last set on an empty beat: fails at
       step 2
   * - lane 100
     - Proved: ``grant_queue_lane100`` (depth 2), the same head while
       ``head_valid`` is high
     - ``survivor_bad_grant_queue``: fails at step 5
   * - lane 24
     - Proved: ``read_engine_lane24`` (depth 2), the same reads, lookups
       and tokens, and the same block on every offered read
     - ``survivor_bad_read_engine``: fails at step 3
   * - lane 22
     - Not caught, by a cycle count. A bounded search with lookups
       answered at once finds that one read moves by one cycle when a
       stall follows a lookup's answer and the next piece starts in beat 7
       (step 11). No figure of the bench resolves one cycle on one lane:
       the resume figure would need more than 13 such events, and its lone
       grants have no stall to cause one.
     - The same search with lane 24's mutant passes to depth 13
   * - top 17
     - Proved: ``stage_buf_top17`` (depth 3). The staging buffer with the
       mutated wrapper pushes the same words for any macro contents, since
       it uses the macro only while ``read_stage2``, which equals
       ``read_done``, is high.
     - ``read_done`` held at 0: fails at step 7
   * - top 23
     - Caught by ``workload`` and ``wrap+ring`` on the SRAM models of
       0e8c7d5 (``runs/macro_models.rst``): an accepted configure takes its
       result from the held row
     - 
   * - top 14
     - Proved in the two-clock model of one lane node: with the mutant on
       release 1.0's node, the ring side holds within 16 ring cycles a copy
       made in the window (``lane_regs_fresh_top14``) whose value
       ``pdu_count`` held in the window (``lane_regs_value_top14``,
       k-induction at 120 steps, 98 s). ``lane_regs_value_rtl`` proves the
       same on today's node. A sample taken while the copy changes, which
       the stability check finds on release 1.0's node, lies outside the
       model.
     - The request never dropped: fails at step 165. A ring copy one count
       ahead on today's node: fails at step 165
   * - top 28
     - Caught by a directed run of the array (``abt_park_top28``, in
       ``make survivor-proofs``). Lane 0's grant queue takes a write in
       every cycle, so its prefetch never runs and its head registers stay
       empty while 64 reservations of one bearer arrive. The bearer is then
       parkable, a miss parks it, and the mutant installs it again with a
       lane 0 count of 0. The bearer table's own count check fails two
       cycles later. The same run catches it on release 1.0's RTL. With
       that check off, no port differed in 3,000 cycles.
     - Parking blocked while bit 6 is set: not reached. The same fault in
       lane 3: reached, not caught

On the SRAM models of 0e8c7d5 the release draw gives top 27 of 30 (90%)
and 20 of 20, lane 27 of 30 and 18 of 20, with the survivors above.

The draw of release 1.1 (``make signoff`` M6, sign-offs S13 and U12,
``runs/release_1_1.rst``) changed with the RTL. The lane catches 27 of 30
and 18 of 20, with the same five surviving changes as above (its 97 and
101 are 1.0's 96 and 100). The top catches 27 of 30 and 20 of 20. Its
survivors are 16 (1.0's 17, answered by the proof above), 28 (the same
change as 1.0's 28, caught by the directed run) and 15, new in this draw:
the reset of the first stage of the configuration block's request
synchronizer in the spine is lost. Top 15 is caught by a directed run
of the array (``cfg_restart_top15``, in ``make survivor-proofs``): a core
reset released just as the ring side drops a completed read's request
makes the mutant start that read again, and the configure written next is
reported complete and never carried out, so a read of the bearer shows
LCID 0 where 9 was written. Its bad inputs are the same reset fault on the
ring side's acknowledge synchronizer (not caught), a configure that drops
LCID bit 0 and one left out of STATUS's count (the reference fails), and
a reset that leaves no window (none seen). The run is outside the bench,
so the sign-off's draw still counts top 15 as a survivor. The same run
found that the RTL of the draw loses that configure itself when the core
reset ends one to four cycles earlier (see `Misses`_).

The handshake fix of 0f72132 changed the top's draw again. In a local CI
run of commit 6ecb1ec (``--only lock,design,bench,mutants``) the top
catches 28 of 30 over all modules (93.3%) and 20 of 20 in control logic.
Its survivors are 15, the staging buffer's read-data hold (1.0's 17,
answered by the proof above), and 28 (the same change as 1.0's 28).
The top's sign-off U17 in ``make signoff`` M7 (commit e4f95e4, layout
T19) gives the same draw: 28 of 30 and 20 of 20, with survivors 15 and 28.
The lane's sign-off S15 in M7 gives S13's draw. The top's sign-off U22 in ``make
signoff`` M8 (layout T21, the spine mends and the race runs) gives the same
draw and survivors, and the lane's S17, on the top's bench entries, S15's.
So do the top's U23 and the lane's S18 in ``make signoff`` M9 (layout
T22, the busy copy's synchronizer behind its wrapper).

Misses
------

No miss is open. Every run of the sign-off list passed at seeds 1 to 64 on
the bench and RTL of 0818f92 (W10, see `Seeds`_), and that bench passed in
both sign-offs of ``make signoff`` M9 (``runs/release_1_3.rst``).

Fixed misses
------------

The misses of release 1.0 and those found since by runs were each traced
to a cause and fixed there, and so was one fault found by a proof (below).

.. list-table::
   :header-rows: 1

   * - Run
     - Seen
     - Cause and fix
   * - ``backpressure``
     - seed 5 on RTL 1bdcaba, with no cause found in release 1.0
     - The checker's. Three ports took grants of one bearer in the cycle
       after an SDU's tlast, the arbiter reserved ports 1 and 2 before
       port 0, and port 0's range fell in the next SDU's header bytes.
       The checker placed port 0's empty grant first and dropped the true
       order, since port 1's open range was not empty. Fixed in the
       checker (4207adb); ``padding_order`` aims at the case on the final
       RTL and failed there with the old checker at seeds 1 to 8
       (``runs/backpressure_miss.rst``). Later RTL only moved the timing
       that reached it.
   * - ``stall``
     - seeds 41, 48 and 52 of the 64-seed sweep W2 (RTL 3c4b073)
     - The bench's stimulus. Its generator's guess of each bearer's
       reserved end ran ahead of the reservations, so it offered no grant
       while every block was in use, and ingress stopped legally. The
       guess is now taken again from the checker (4207adb).
   * - ``share_s3``
     - seeds 1 to 8 on RTL 3c4b073 and release 1.0
     - The RTL's. A parked bearer whose flush waited on a reservation with
       data was installed again unloaded, and the descriptor loader passed
       over every entry with a flush mark, so lane 1 stopped. Fixed in
       ``abt`` (4923b93) and carried into the top's layout by the ECO
       stage (``runs/top_fix_eco.rst``).
   * - ``cfg_restart_rtl``
     - RTL of 218e010, 10 of 80 reset delays and lengths at seed 1
     - The RTL's. A core reset of 4 to 7 cycles that landed just after a
       configuration command completed cleared the acknowledge that the
       ring side had already taken. The core started the finished command
       again while it still saw the request, and the repeat's acknowledge
       answered the ring side's next command, which was reported complete
       and never carried out. Since 0f72132 the request synchronizer and
       the acknowledge of the command handshake take no core reset. The run
       passes on the fix in all 80 cases at seeds 1 to 3, fails on the RTL
       of 218e010 (``cfg_restart_rtl_bad``), and the fix reaches the top's
       layout through the fix stage (``runs/cfg_fix_eco.rst``).

   * - ``conf_first_beat``
     - directed runs at the array's ports on the RTL of 91bbfa9, in 2 of
       140 first-beat steps
     - The RTL's. A configure's lookup found its bearer idle in the cycle
       in which ingress took the SDU's first beat, so the SDU was credited
       with the old header size and cut with the new one, and its last
       byte stayed queued. The lookup now also counts an SDU's first beat
       that waits in ingress as a use of the entry (7ab186c), so the
       configure is refused. The run fails on the RTL of 91bbfa9
       (``races_hit_idle_first_beat``, 4 of 4 seeds) at the report's step.
   * - ``fill_turns``
     - directed runs at the array's ports on the RTL of 91bbfa9
     - The RTL's. The fill engine served the segmenter, then the arbiter,
       then ingress, then commands, with no bound, so grants that kept
       missing the bearer table starved the fills of SDUs and commands for
       thousands of cycles. The arbiter's, ingress's and the command's
       fills now take turns behind the segmenter's (7ab186c). The run
       fails on the fixed priority (``races_fill_fixed_priority``, 4 of 4
       seeds) in all three parts: beats waited 841 to 1,997 cycles, 4 of 6
       grants came out empty and a flush took up to 930 ring cycles.
   * - ``ring_reset_command``
     - directed runs at the array's ports on the RTL of 91bbfa9
     - The RTL's. A ring reset cleared the ring side's request and
       acknowledge synchronizer while the ``clk`` side still ran a
       command, so STATUS showed not busy, and the old command's
       acknowledge answered the next one, which never ran. STATUS busy now
       also holds a synchronized copy of the ``clk`` side's running or
       acknowledging state, which comes out of a ring reset busy (7ab186c).
       The run fails on the RTL of 91bbfa9 (``races_ring_reset_busy``, 4
       of 4 seeds) at ring resets 0 to 40 cycles into the old read.

   * - ``fill_turns``, on ``stall+share_p1``
     - seed 47 of the 64-seed sweep W6 (commit 824b5bb)
     - The checker's. Four ports' empty reservations of one of the 64
       bearers whose grants miss the table can be served in any order, and
       the reservation history ran out of room following them. Those
       bearers leave the history while their grants run (3fc5b75), as
       ``share_p1``'s bearer does. Every beat is still parsed, and the
       fault runs of ``fill_turns`` and ``ring_reset_command`` are caught
       as before.

The stability check of the top 14 harness found one more fault, in the
RTL of the lane node. When a core reset landed while a PDU_COUNT request
was in flight, the ring side, which keeps running, still acknowledged the
old request. The core side's acknowledge synchronizer was cleared by the
core reset, so after the release the core took that acknowledge as the
answer to a new request, and the phases of the handshake stayed shifted.
The ring side then loaded ``count_held`` one or two ``clk`` cycles after
the core side changed it (PDR, step 271 with a fixed 5:1 clock ratio). In
a device this could give a PDU_COUNT that mixes two counts. Since 6287d28
the core side of the handshake takes no reset and the ring side restarts
as if it had just acknowledged. The stability check is proved on the fixed
node and fails on release 1.0's node, and the fix reaches the lane layout
by its ECO stage (``runs/lane_fix_eco.rst``).

The fault ``model_stage_hold`` (the staging buffer's read-data hold always
on) is caught by no run. A proof shows that it changes no output of the
staging buffer (`Sign-off checks`_), so no run can catch it.

What is not checked
-------------------

- Scan ports, ``test_mode`` and ``scan_en`` are tied to 0.
- Bank and link-table contention is only seen through its effect on the
  outputs. The order of bank accesses is free by the interface note.
- Cross-port reservation order within one bearer is checked only as far as
  the outputs fix it. Where two orders give the same output, both are kept.
  ``share_s2`` checks the order that the note fixes for a held-back port
  directly, with lane 0 held alone. The review's exact case (lanes holding
  2, 1, 2 and 9 bearers, with lane 3 borrowing in the same cycle) was not
  built.
- The 18-bit SN wrap runs only in the seed sweep, since it takes 1.39
  million cycles. The stream runs use one bearer at a time with the other
  ports idle, and ``flushin`` flushes an arriving SDU only after its
  fourth beat, with ingress paused.
- The exact cycle at which ready rises after the sweep is checked only
  against the bounds of the interface note (no acceptance before 256 cycles
  after the pin rises, ready by 272).
- PDU_COUNT is compared within a window of 17 ring cycles before the read
  to 8 after it.
- The random start state of the resets run is Verilator's
  (``+verilator+rand+reset+2`` in the sign-off's list). The project's make
  rule runs the resets test without it.
- A grant's reservation is bounded only by its first output beat (see
  `Credit visibility`_), so a reservation that comes late against its
  acceptance goes unseen while the outputs are held.
- A flush of a bearer whose grant waits unreserved in a held-back port is
  not exercised, because the checker orders a flush mark by acceptance
  (see `Flushes behind a held-back port`_).
- ``share_p1`` takes its bearer out of the reservation history while it
  runs, because the checker cannot follow the free order of 256 empty
  grants on four ports. Every beat is still parsed.
- A lane count lowered in the wrong lane (fault ``share_s4_wrong_lane``)
  is caught only by the bearer table's own assertion. With assertions off,
  ``share_s4`` passes.
- The held run does not require the held lane's port to take all its 92
  grants, because the lane share makes it wait. On RTL 3c4b073 it took 35.
- The fields of an output port while its valid is low are not checked,
  since the interface note leaves them free. The lane partition ports are
  seen only through the array's own ports.
- The sign-off's RTL check of the top leaves 7 of 39,618 compare points
  (``u_ingress.sdu_length[1]`` to ``[4]`` and ``u_resv_arbiter``'s
  ``fit_two_q``, ``fit_three_q`` and ``fit_four_q``) to 20,000 random
  cycles, because synthesis built their sums as whole adder trees. Our
  own proof of the synthesized top against the RTL at every output and
  macro pin (run Q1, ``make top-rtl-equivalence``,
  ``runs/top_rtl_equivalence.rst``) covers them only through the outputs
  that they reach, not register by register. On T19 (``--only
  ir,equiv,rtl``, commit 3a109e1) and in the top's sign-off U17 of
  ``make signoff`` M7 (commit e4f95e4) the check left 16 points,
  ``u_ingress.sdu_length[1]`` to ``[13]`` and the same three; in U17 its
  64 random runs of 20,000 cycles found no difference.
- The runs that catch top 28 and top 15 stand outside the bench, so the
  sign-off's bench and mutant checks do not run them. The top 15 run
  covers one ring clock phase at the 5:1 clock ratio, and its ring access
  guards (the ID check and the limit of 200 busy STATUS reads) were not
  seen to fail. The run that catches top 28 sees the mutant only
  through the bearer table's own count check. The share rule that the
  mutant breaks (lane 0 holding a bearer with nothing outstanding) would
  show at ``grant0_ready`` only with lane 0 holding two more bearers and
  the share sum at 16, and no run builds that case.
- The PDU_COUNT proofs model each flop as taking a whole old or new value.
  A sample of a changing copy, metastable or mixing two counts, is outside
  them, and that the copy's two steady ``clk`` edges before each load
  suffice in silicon rests on the crossing's timing.
- ``conf_first_beat`` has no random input, and the two clocks keep one
  phase, so every seed gives the same run and the race falls on one step
  (offset 4). It checks an SDU's credit only through the bytes of its
  grant: a refused configure whose SDU is cut with a 5-byte header but
  credited with 64 bytes would leave one byte of credit that no check
  reads.
- The fill-engine part of ``ring_reset_command`` catches the ring-reset
  fault only together with the fill-engine fault
  (``races_fill_and_ring_reset``). With the mended fill engine the old
  command ends before a new COMMAND can be written after the ring reset,
  and no input at the ports was found that keeps a command in the engine
  longer. The sweep part catches the ring-reset fault alone, for ring
  resets 0 to 40 cycles into the old read.
- ``fill_turns`` does not see a miss of the bearer table directly, since
  none shows at the ports. It relies on a grant pool of four times the
  table, and it times commands by polling STATUS, to 15 ring cycles.
