Stream runs: SN wrap, long SDUs, flush during ingress
====================================================

We added four bench runs in ``tb/rlc_array_tb_streams.svh``. Each is checked
by the bench's checker, which follows every beat, header, SN, SI, SO and
payload byte of what was sent and granted, and each adds its own checks of
the read command's registers against the checker's cursor. The runs were
added in commit e74435b. The results below are from the bench of c19cb38 on
the RTL of 4923b93, in the Verilator build of ``scripts/bench_build.sh``.

Runs
----

``snwrap12`` configures bearer 230 with a 12-bit SN and streams SDUs of 1 to
11 bytes, one beat each, until SN 4,092 has gone out. One grant of 4,096
bytes is open at a time, on the four ports in turn. Ingress takes a one-beat
SDU about every five cycles and a bearer holds seven, so more open grants
only give empty beats. Five SDUs of 40, 300, 300, 300 and 40 bytes then
take SNs 4,093 to 1, and five grants, each followed by a read command, cut
them so that one grant carries the last segment of SN 4,095 and the first
segment of SN 0. The run checks the subPDUs of each of these grants and
reads SN 4,093, 4,094, 4,095, 0, 0 and 2 with the matching AVAIL. Then 64
more SDUs go through and SN 66 is read.

``snwrap18`` is the same on bearer 231 with an 18-bit SN. It needs 262,144
SDUs, so it is a run of the seed sweep only. The checker compares the SN and
SI of every subPDU from SN 0 on, and the read command is checked from SN
262,141 on.

``longsdu`` takes SDUs of 4,001 to 9,000 bytes. A payload block is 128
bytes and beat *k* of a block lies in bank *k* (plan, Data flow), which
gives these lengths:

.. list-table::
   :header-rows: 1

   * - Length
     - Blocks
     - Why
   * - 4,001
     - 32
     - Smallest of the range, last beat part full
   * - 4,096
     - 32
     - Ends on a block boundary, at the end of bank 7
   * - 4,097
     - 33
     - One byte past a block boundary, in bank 0
   * - 4,112
     - 33
     - Ends at the end of bank 0
   * - 6,000
     - 47
     - Ends at the end of bank 6
   * - 8,192
     - 64
     - Ends on a block boundary
   * - 8,960
     - 70
     - Largest whole-block length under 9,000
   * - 9,000
     - 71
     - Largest SDU (interface note, Ingress port)

The first part queues 9,000, 4,096, 8,960 and 4,112 bytes on bearer 232
(18-bit SN, 206 blocks) and grants them in order on ports 0 to 3 with
budgets of 4,110, 4,104, 5,924 and 65,535 bytes. The 9,000-byte SDU goes out
in three segments on three lanes that end at payload bytes 4,096 and 8,192,
both block boundaries, and the second segment fills its budget with pad 0.
The 65,535-byte budget is the largest that the grant word's 16 bits carry.
The second part queues 4,001, 4,097, 6,000 and 8,192 bytes on bearer 233
(12-bit SN) and grants 4,147, 6,046, 8,045 and 4,104 bytes on ports 1, 2,
3 and 0, so that segments end at the end of block 0, at the end of bank 0
in block 16 and at the end of block 32. Every subPDU's SDU, SO and length
is compared with these figures, and AVAIL and SN are read before and
after. Last, each bearer gets twelve SDUs of random length (a quarter from
the table) with random budgets of 4,097 to 20,000 bytes or 65,535, up to two
grants open on each lane.

``flushin`` has four parts.

- Bearer 234 holds SNs 0 and 1 and takes four beats of a 2,000-byte SDU. We
  then offer no new ingress beat and flush the bearer. The read must give
  SN 2, AVAIL 0 and the bearer empty with no flush pending. Ingress then
  resumes, the SDU is queued as SN 2, two more follow, and all three must go
  out whole with SNs 2 to 4.
- Bearer 235 is flushed the same way while lane 2 is held with twenty
  grants of it, so the flush waits. The half-received SDU completes while
  the flush waits, and after lane 2's release the flush must have passed
  all four SDUs (SN 4). The next SDU goes out as SN 4.
- Bearer 236 gets two flush commands with only their data words between
  them while lane 1 holds its reservations. The second comes while STATUS
  shows busy and is ignored, so the count must rise by exactly one. A third
  flush while the first waits is accepted, and the SN still moves past the
  three SDUs once. Then two SDUs are flushed by two flush commands one right
  after the other.
- Two read commands in a row, with the bearer's cursor inside its seventh
  SDU and nothing moving, must give equal BEARER, AVAIL and SN, and so must
  two read commands back to back on the ring (STATUS count up by one).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Seeds
     - Cycles
     - Seconds
     - Result
   * - ``snwrap12``
     - 1 to 8
     - 28,353
     - 2.4 (2.6 to 3.4)
     - pass
   * - ``snwrap18``
     - 1 to 8
     - 1,386,093 to 1,386,583
     - 130 (151 to 181)
     - pass
   * - ``longsdu``
     - 1 to 8
     - 20,218 to 21,663
     - 1.8 (2.3 to 2.8)
     - pass
   * - ``flushin``
     - 1 to 8
     - 13,185
     - 1.1 (1.5 to 1.6)
     - pass

Seconds are the wall time of one run alone at seed 1, and in brackets of the
eight seeds with three runs at a time on the shared machine. Joined onto
existing entries, ``+test=wrap+ring+snwrap12`` (42,623 to 42,733 cycles),
``+test=order+longsdu`` (40,918 to 43,103) and ``+test=segment+flushin``
(27,620) also pass at seeds 1 to 8. The four runs of the sign-off list add
about 62,000 cycles, 5.3 s alone. The 4,093 SDUs before the 12-bit wrap take 22,544 cycles, 5.5 cycles
an SDU, and the 262,141 before the 18-bit wrap take 1,380,280 cycles, 5.3
an SDU, close to the five cycles an SDU that ingress gives. ``snwrap18``
stays under the bench's default watchdog of 1,500,000 cycles by only 8%,
and its eight seeds above ran with ``+watchdog=3000000``.

Bad inputs
----------

Each run was seen to fail on a fault patched into a copy of the RTL with
``scripts/fault_run.sh``. Seeds 1 and 2 of the table were run on the first
version of e74435b's bench file with the RTL of 0e8c7d5. Its code differs
only in that the two streaming loops go on after the checker has given up on
the bearer, so the budget fault's run ran into the watchdog. Seed 1 was run
again for the 12-bit, budget and flush faults on the bench of 7cd47d8 (the
same bench and RTL as c19cb38), with the same first failure (the budget
fault's run now ends at cycle 8,998). ``streams_sn18_skip_zero`` was run at
seed 1 on the bench of a58d6a6 with the RTL of 4923b93.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Run, seeds
     - First failure
   * - ``streams_sn12_no_wrap``
     - The segmenter's next SN is ``cur_sn + 1`` for both SN sizes, so a
       12-bit SN counts on to 4,096
     - ``snwrap12``, 1 and 2
     - ``bearer 230 in SN 0: AVAIL 225 SN 4096, checker has AVAIL 225 SN
       0`` at cycle 26,119
   * - ``streams_sn18_skip_zero``
     - An 18-bit SN goes from 262,143 to 1
     - ``snwrap18``, 1
     - ``subPDU does not follow the grant's previous one (SDU 262143 to
       262145, SO 0)`` at cycle 1,383,310
   * - ``streams_budget_13_bits``
     - The arbiter's net budget uses budget bits [12:0] only
     - ``longsdu``, 1 and 2
     - ``grant on port 3 (B 65535, accepted cycle 3108) fits no reservation
       order`` at cycle 3,702, with 8,191 bytes carried
   * - ``streams_flush_skips_arriving``
     - A flush moves the cursor one slot past the queue's tail, over the
       SDU being received
     - ``flushin``, 1 and 2
     - ``bearer 234 after its flush reads BEARER 00000230 AVAIL 0 SN 2, 2
       SDUs sent`` at cycle 1,614 (not empty), then wrong beats and bytes
       for the grants that follow

The 12-bit fault leaves every subPDU header right, since the header carries
only SN[11:0]. Only the read command shows it.

Not covered
-----------

- The runs use one bearer at a time, with the other ports idle.
- A flush is not placed at every cycle of an SDU's arrival, only after its
  fourth beat with ingress paused.
- ``snwrap18`` is not in the sign-off list.
