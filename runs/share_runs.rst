Lane share cases in the bench
=============================

We added five bench runs for the cases of the design review that had no run
of their own: S2, S3 and S4 of the review of the lane share and the parked
flush, P1 of the review of parked bearers, and mutant 92 of the first mutant
run. They live in ``tb/rlc_array_tb_share.svh``. We also saw the lower bound
of the held lane's share in the ``bearers`` run fail on a bad input.

Every run below was built by ``scripts/bench_build.sh`` with three jobs from
a clean export of commit 6c58ef9, which holds the bench of 95b02b8 and the
RTL of 3c4b073, with the share file laid over it. The committed share file
(817332a) differs from the one we ran only in one comment. We then built a
clean export of 817332a itself, with the SRAM models of 0e8c7d5 and the same
bench, and ran all five runs at seeds 1 to 8 again. Every result, message
and cycle count was the same as below. The four-state simulator's command of
``tools/sim.mk`` ran each of the five at seed 1 on the same export, with the
same outcome (four pass, ``share_s3`` fails at cycle 36014 as below).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Cycles
     - CPU, s
     - Seeds 1 to 8
   * - ``share_s2``
     - Lane 0 is held behind a plug and nine bearers, so port 0 is at its
       share. Grant A of a bearer is then accepted on port 0 and grant B of
       the same bearer on port 1 in the same cycle, and for a second bearer
       B comes on port 2 50 cycles after A. B must be served while lane 0
       is held, B must take the bearer's first range (first SDU, SO 0), and
       A must start where B ended. A third grant on port 0 must wait, which
       shows that A is in the port's registers and not reserved.
     - 3,551
     - 0.33 to 0.43
     - pass
   * - ``share_s3``
     - All four lanes are held. Lanes 1 to 3 hold a plug and one bearer
       each, lane 0 a plug and the bearers up to its share, sixteen bearers
       with unserved reservations in all. Every bearer behind a plug is
       flushed, and an SDU of a new bearer then needs an entry. Each held
       bearer must read ``BEARER[9]`` set and ``BEARER[10]`` set exactly
       when it was flushed. After the release every flush must end.
     - 42,314
     - 4.1 to 5.1
     - fail at every seed, see `Parked flush never loaded`_
   * - ``share_s4``
     - Port 0 streams 48 grants of 64 to 160 bytes of one bearer into a
       running lane 0. Lane 3 then holds that bearer behind 24 grants of
       its own, and lane 0 is held behind a plug and offered fourteen more
       bearers. Lane 0 must take 11 or 12 of them.
     - 4,016 to 4,046
     - 0.37 to 0.51
     - pass
   * - ``share_p1``
     - All four lanes are held and each port is offered 168 grants of one
       bearer without data. Every port must stop with grants waiting, so
       each grant queue holds 64 reservations of the bearer. Twenty new
       bearers then pass one SDU each through the table, and after the
       release every grant must give its empty beat within 40,000 cycles.
     - 5,268
     - 0.47 to 0.63
     - pass
   * - ``share_flush``
     - After a core reset, two rounds of eight bearers, each with three
       SDUs and three reservations in held lane 2. Each bearer is flushed
       and granted once more on port 3. Each must read ``BEARER[9]`` and
       ``BEARER[10]`` set while lane 2 is held, its grant on port 3 must
       carry nothing, and after the release it must read empty with its SN
       past its SDUs.
     - 24,133
     - 2.19 to 2.71
     - pass

The runs give the same result at every seed, with the same cycle counts for
all but ``share_s4``, since their stimulus barely draws on the seed. The CPU
time is the bench binary's user time on this machine, measured while other
jobs ran.

S2, the order of a held-back port
---------------------------------

The interface note fixes the order for this case (Grant ports). A grant
accepted on a held-back port is reserved after grants of the same bearer
that other ports accepted in the same cycle or later. The bench's checker
tries the first open grant of each port and would accept either order, so
the run checks the order itself from the subPDUs that came out. At seed 1
the first pair was accepted in cycle 1395 on both ports and B was served
from cycle 1410, and in the second A was accepted in cycle 1697, B in cycle
1749 and served from 1764. Each B started at SO 0 and each A at SO 287,
right after B's 287 payload bytes.

Lane 0 reaches its share with exactly nine bearers behind a plug that still
holds a reservation, as the note gives (ten holdings, a sum of 16 with the
other lanes at their guarantee of 2). The run requires port 0 to take all
nine, so a share that stops the port one bearer early fails it too.

S3, a read of a parked bearer
-----------------------------

The bench cannot see which bearer is parked, and the interface note gives
``BEARER[9]`` at 1 for a held bearer whether it is parked or not. The run
therefore makes parking certain by counting. Sixteen bearers hold unserved
reservations, because every plug has more grants than its lane's job
entries and staging take, and nothing behind a plug is served while its
lane is held. With the sixteen entries of the bearer table (plan, Parked
bearers) all holding them, the new bearer's SDU can only be placed by
parking one, and nothing brings a parked bearer back while the lanes are
held. Every one of the sixteen is read, so at least one read is of a parked
bearer. The run fails if fewer than sixteen bearers are held.

The reads pass at every seed::

    share_s3: 16 bearers hold unserved reservations, 1 grants wait at port 0
    share_s3: 16 held bearers and bearer 199 against 16 entries, so at least 1 held bearer is parked

Parked flush never loaded
~~~~~~~~~~~~~~~~~~~~~~~~~

The run then fails at every seed, after the release. Lane 1 never serves
its grant of bearer 196, the flush of bearer 196 never ends, and lane 1
stops for good::

    BENCH FAIL cycle 36014: lanes 1111 did not finish after the release of the held lanes
      lane 1: waiting grant for bearer 196, B 300, accepted cycle 2562, bearer has 1 SDUs sent, 205 bytes unreserved
    share_s3: bearer 196 reads BEARER 00000600 AVAIL 0 SN 0

Bearer 196 has one SDU of 200 bytes and one grant of 300 bytes on port 1,
accepted in cycle 2562 behind lane 1's plug and reserved with 192 bytes. Its
flush therefore waits for that reservation. The interface note requires the
reservation to be served and the flush to end (Configuration ring, flush
operation, and Outcomes where requests meet, flush against traffic), and a
lane to serve every grant that its port accepted (Lane output ports). We
read both sections twice. The bench's records agree with the RTL's counters
below, so we take the failure as a fault of the RTL.

We traced it at seed 1 with a probe bound into a local copy of the bench,
which is not committed. In cycle 5931 the new bearer's fill parks bearer
196, with its flush flag, one reservation with data and lane 1's count of
one. After the release, in cycle 16302, the segmenter's fill for lane 1's
head takes the slot and installs bearer 196 in entry 3 in cycle 16304, with
the flag set. From then to the end of the run entry 3 stays at one
reservation made, none served, one pending, flush set, and at lane 1's
head::

    entry 3 valid 1 bearer 196 resv 1 serve 0 pending 1 flush 1 ... headrefs 1 loaded 0 load_need 0 cursor 0 tail 1

An entry is installed with its descriptor unloaded, the descriptor loader
passes over an entry whose flush flag is set, and the segmenter serves a
head with data only from a loaded entry. The parked head with a waiting
flush is therefore never eligible. We read the RTL only to find this and
changed nothing. The fault needs a flush that waits behind a held lane and
a park of its bearer, which no other run combines.

Commit 4923b93 fixes it in ``abt``: the loader now passes over a flushing
entry only once its pending count is zero, when the flush itself can start,
and the flush still waits for a load in flight. With that RTL, ``share_s3``
passes at seeds 1 to 4 alone, and joined onto the ``order`` entry
(``+test=order+padding_order+share_s3+longsdu``) at seeds 1 to 4 of the
sweep at commit b82299c and in the 64-seed sweep W3. The top's layout takes
the fix by the ECO stage of ``top_fix_eco.rst``.

The committed probe saw the read of the parked bearer in the same run
(``SHARE PROBE: read of parked bearer 196 at cycle 12960``), so the reads
above did cover a parked bearer.

S4, a raise and a lower of one count
------------------------------------

The review's case is a grant of bearer X in the loop stage in the cycle in
which the segmenter serves the same lane's head of X. The bench cannot see
the segmenter, so we counted those cycles with ``tb/perf/share_probe.sv``,
bound into the bench in the style of the loss monitor (``tb/perf/share.f``,
added after ``tb/rlc_array_tb.f`` in a copy of the source). The count was 6
at each of seeds 1 to 8, in a run of ``share_s4`` alone::

    SHARE PROBE: 6 cycles with a lane count raised and lowered together, 0 reads of a parked bearer, at most 46 unserved reservations in one entry, entries with a waiting flush 0000

A count left one too high keeps the streamed bearer a holding of lane 0.
Lane 3 holds that bearer for real afterwards, which keeps its entry and its
counts, so the extra holding would stay and lane 0 would reach its share one
bearer early. Lane 0 took 11 bearers behind its plug at every seed (nine
reserved and two kept in the port), the figure that the note's share gives.

P1, 256 reservations of one bearer
----------------------------------

Row P1 of the design review asks for 256 reservations of one bearer
outstanding. Since each grant queue holds 64, that takes all four queues
full of the bearer, which then stands at every lane's head. Each port took
80 grants at every seed and stopped with the rest waiting::

    share_p1: ports took 80 80 80 80 grants of bearer 240, 4 of 4 stopped with grants waiting

The bearer has no data, so its reservations carry no bytes and only the
reservation counters keep its entry. The reservation history cannot follow
empty grants of one bearer on four ports, whose order is free, so the run
takes the bearer out of the checker's history while it runs. Every beat is
still parsed, and a grant can only give its empty beat, since no SDU of the
bearer is queued. The probe saw the bearer's entry reach 256 unserved
reservations::

    SHARE PROBE: entry 0 (bearer 240) has 256 unserved reservations at cycle 518

Flush mark in every entry
-------------------------

Mutant 92 of the first mutant run clears the flush mark of one bearer-table
entry in the cycle after it is set. The draw's list no longer holds the
entry's index, so the run places a waiting flush in every entry. After the
core reset a new bearer takes the lowest free entry, so bearers 216 to 231
go to entries 0 to 15 in order, and the probe saw a waiting flush with data
in all sixteen (mask ffff). A mark cleared at once in entry 0, 9 or 15 fails
the run at seeds 1 to 4 (below). The ``bearers`` run, built on the same
faults, passes with entries 0 and 9 and fails with entry 15, which agrees
with the survival of mutant 92 in the second mutant run.

Bad inputs
----------

Each fault is a patch under ``tests/faults`` run by ``scripts/fault_run.sh``
at seeds 1 to 4, started from the clean export. The script builds with four
jobs, and we held it to three cores.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Run
     - Result, first line of seed 1
   * - ``share_s2_no_pass_over``
     - The rotation no longer passes over a held-back port
     - ``share_s2``
     - caught 4 of 4 by the bearer table's assertion that the shares stay
       within the pool (``abt.sv:929``, cycle 1702). With
       ``+verilator+noassert`` the run's own checks fail: ``share_s2:
       bearer 161 grant B starts at SDU 0 SO 287, expected the first range
       (SDU 0 SO 0)``
   * - ``share_s2_pool_high``
     - The pool two units larger, so lane 0 takes A at once
     - ``share_s2``
     - caught 4 of 4: ``share_s2: port 0 took a third grant while lane 0
       was held at its share`` (cycle 2550), then B of bearer 161 not
       served while A was held back, and B at SO 287 with A at SO 0
   * - ``share_s3_slot_flag``
     - A read of a parked bearer shows ``BEARER[10]`` at 0 (the fault that
       case S3 found)
     - ``share_s3``
     - caught 4 of 4: ``share_s3: held bearer 196 reads BEARER 00000200,
       expected bit 9 set and bit 10 1`` (cycle 13389)
   * - ``share_s4_lost_lower``
     - A lower of a lane count is lost when a raise of the same count
       meets it
     - ``share_s4``
     - caught 4 of 4 by the assertion that the counts add up to the
       unserved reservations (``abt.sv:926``, cycle 1189, in the stream).
       With ``+verilator+noassert``: ``share_s4: port 0 stopped at 10
       bearers behind the plug, below the 11 of lane 0's share and its two
       kept grants``
   * - ``share_s4_wrong_lane``
     - When a raise and a lower of one lane count meet, the lower goes to
       the next lane, which the assertion does not see
     - ``share_s4``
     - caught 4 of 4 by the same assertion (``abt.sv:926``, cycle 1189),
       because the lowered count wraps. With ``+verilator+noassert`` the run
       passes, with 11 bearers behind the plug, so the run's own check did
       not see this fault
   * - ``share_p1_eight_bits``
     - An entry's pin compares the low eight bits of its reservation
       counters
     - ``share_p1``
     - caught 4 of 4 by the assertion against a plain eviction with lane
       counts (``abt.sv:930``, cycle 2793). With ``+verilator+noassert``:
       ``lanes 1111 did not finish the reservations of one bearer after the
       release``, with 64 grants open on each lane
   * - ``share_pool_low``
     - The pool three units smaller, so port 0 waits before lane 0 reaches
       its share
     - ``bearers``
     - caught 4 of 4: ``port 0 stopped at 8 bearers behind bearer 16,
       below the share of 10 that lane 0 holds alone`` (cycle 1473)
   * - ``share_flush_entry_0``, ``_9``, ``_15``
     - Flush mark of entry 0, 9 or 15 cleared in the cycle after it is set
     - ``share_flush``
     - caught 4 of 4 each: ``bearer 216 reads BEARER 00000200 while its
       flush waits for lane 2`` (cycle 3959), bearer 225 (cycle 16159) and
       bearer 231 (cycle 19309). The grant after the flush also fails the
       checker (346 bytes carried)

The three assertions that caught the first faults run in every bench build,
so these faults are caught in the sign-off's bench check as well. The
``+verilator+noassert`` runs used the fault scripts' builds directly.

Entries and time
----------------

The sign-off list has no free entry. We propose joining the runs onto these
entries, with the CPU time that each adds in this build:

.. list-table::
   :header-rows: 1

   * - Entry
     - Adds, s
   * - ``+test=bearers+share_s2``
     - 0.4
   * - ``+test=held+share_s4``
     - 0.5
   * - ``+test=stall+share_p1``
     - 0.6
   * - ``+test=flush_held+share_flush``
     - 2.7
   * - ``+test=order+share_s3``, once the fault above is mended
     - 5.1 while it fails

The four runs that pass add 4.3 s, and 9.3 s with ``share_s3``. The
proposed entries were run whole at seed 1 on 817332a. The first four passed
(``bearers+share_s2`` in 4.3 s, ``held+share_s4`` 2.8 s, ``stall+share_p1``
1.8 s, ``flush_held+share_flush`` 3.4 s), and ``order+share_s3`` failed as
``share_s3`` does alone. ``share_flush`` resets the core, so it goes
last in its entry. ``share_s3`` fails on RTL 3c4b073 and should not join the
list before the fault is mended.

Not run
-------

- The four-state simulator ran seed 1 only, and the bad inputs ran only on
  RTL 3c4b073.
- The case of the review for S2 itself (lanes holding 2, 1, 2 and 9 bearers
  and a borrowing grant of lane 3 in the same cycle) was not built. The run
  covers the note's rule for it with lane 0 held alone.
- The run's own check in ``share_s4`` was seen to fail only with the
  assertions off and the lower lost (``share_s4_lost_lower``). A lower moved
  to another lane passed it, and only the assertion caught that fault.
- In ``share_p1`` the table's other entries hold no reservations, so the
  bearer with 256 reservations is never a parking candidate. The review
  already argued that it stands at every head.
