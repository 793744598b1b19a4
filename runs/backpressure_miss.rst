Backpressure miss at seed 5
===========================

The ``backpressure`` run failed at seed 5 with bench b0ecc8e on RTL 1bdcaba
and passed on RTL 3c4b073. We traced it to the testbench's reservation
checker. The RTL reserved every range of the bearer in an order that the
interface note allows, and the checker dropped that order. The cause is
still in the bench at 61230de, and a directed run reaches it on the final
RTL.

Replay
------

Run BM1 used a worktree of 1bdcaba with ``tb/rlc_array_tb.sv`` of b0ecc8e.
The RTL is the same at both commits, and ``tb/rlc_array_tb.f`` did not
change between them. The bench was built with ``scripts/bench_build.sh`` of
95b02b8 (3 jobs) and run with ``+test=backpressure +seed=5 +period_ns=1
+verilator+seed+5``. It failed as recorded, in 2.3 s::

    BENCH FAIL cycle 7890: bearer 11: grant on port 0 (B 1471, accepted cycle 7548) fits no
    reservation order; 14 of 14 SDUs seen, queue end 11218, 2 open grants, 564 bytes in
    [SDU 12 SO 943 len 557], first beat offered at cycle 7809, 13 SDUs due,
    state 0 reserved to 8208 with 12 SDUs credited

Trace
-----

Run BM2 is the same copy with ``$display`` probes in ``resv_arbiter``,
``segmenter`` and ``abt`` and in the bench's grant and SDU records. It fails
at the same cycle. Bearer 11 has a 12-bit SN (H = 5). Cycles below are the
bench's cycle counter.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 6,811
     - tlast of SDU 12 (1,500 bytes, stream 8,208 to 9,713). ``avail`` is 69,
       the whole of SDU 11 (8,139 to 8,208).
   * - 6,812
     - Grants accepted in one cycle: port 0 B 13, port 1 B 904, port 2 B 2,758.
   * - 6,813
     - Arbiter: ``pointer`` 1, ``grant_valid`` 0111, ``share_ok`` 1111,
       ``grant_take`` 0110.
   * - 6,814
     - Arbiter: ``pointer`` 3, ``grant_take`` 0001.
   * - 6,815
     - Loop stage: port 1 ``length`` 69, ``number`` 3, port 2 ``length`` 0,
       ``number`` 4 (``loop_same``, ``avail_read`` 69). The credit of SDU 12
       (1,505) is written in the same cycle.
   * - 6,816
     - Loop stage: port 0 ``length`` 5, ``number`` 5 (``avail_read`` 1,505).
       Its range is 8,208 to 8,213, the header bytes of SDU 12.
   * - 6,818 to 6,824
     - The segmenter serves numbers 3, 4 and 5 in order on lanes 1, 2 and 0.
   * - 6,831, 6,834, 6,835
     - Grants done: port 2 (no piece), port 0 (no piece), port 1
       (SDU 11 SO 0 len 64).
   * - 7,551
     - Loop stage: port 1 B 951 ``length`` 943, ``number`` 6, port 0 B 1,471
       ``length`` 557, ``number`` 7. Both are served in order.
   * - 7,708, 7,890
     - Grants done: port 1 SDU 12 SO 0 len 943, port 0 SDU 12 SO 943 len 557.

Every step is the interface note's. With the pointer at 1 the arbiter takes
ports 1 and 2 and reserves port 0 a cycle later (Grant ports). The pair is
computed on ``avail`` before the credit, and the next cycle sees it
(Outcomes where requests meet). A range of 5 bytes at offset 0 of an SDU
ends inside its header bytes, so it is padding and makes no subPDU (Header
accounting and segmentation). The port 1 range of cycle 7,551 starts at
8,213, inside the header bytes, so it carries SO 0 and its full 943 bytes.

The first wrong value is the checker's state for bearer 11 in cycle 6,834.
Port 0's grant is done and port 1's is still open, so the checker tries
port 0's grant first. It fits at 8,139 as 5 bytes of SDU 11's header,
because that output is empty too. The checker keeps the state without it
taken only when an open grant of another port could have been reserved
first with an empty range. Port 1's range was not empty, so the true order
is dropped. In 6,835 port 1's piece also fits from 8,144 (64 bytes to the
end of SDU 11), and the checker ends at 8,208 with 12 SDUs credited, 5 bytes
short of the real end. The next range of the bearer shows the gap: from
8,208 the checker expects SO 0 len 938 and sees len 943.

This is a checker fault. The order it does not try is a finished grant
whose range lies inside header bytes, taken after an open grant of another
port that reserved a non-empty range. The widening recorded in "Backpressure
run at other seeds" covers only an open grant with an empty range.

Later commits
-------------

Between 1bdcaba and 3c4b073 the RTL changed in two places: 7a3007d rotates
the bank beat straight from the read data port (one cycle less from grant
to output), and 3c4b073 shows a parked bearer's flush flag and held bit on a
read command. Neither touches the reservation arbiter, and no RTL file but
the SRAM models (0e8c7d5) changed after 3c4b073. The checker is unchanged
from b0ecc8e to 61230de. The cause is therefore hidden, not removed: the
aligner's cycle shifts every output and with it the random stream, and seed
5 no longer builds the three-grant pattern.

Directed run
------------

``+test=padding_order`` (``tb/rlc_array_tb_miss.svh``) builds the pattern
on fresh bearers 60 to 68. Each round queues a 64-byte SDU, moves the
pointer to port 1 with a lone grant of B 8 on port 0, holds lane 1, and
offers B 13, 904 and 2,758 on ports 0, 1 and 2 relative to the tlast of a
1,500-byte SDU, so that they are accepted from six cycles before the tlast
to three after. Once port
0's empty grant is out, lane 1 is released and a grant of B 951 on port 1
shows where the range started. The run fails if no round gives port 0's
late grant the header bytes (SO 0 len 943 on the next piece). It simulates
about 7,600 cycles, 0.6 to 1.3 s each in the unoptimized build.

Run BM3 used the bench at 6c58ef9 (RTL 3c4b073) with this file, at seeds 1
to 8. Every seed failed with three rounds rejected by the checker. The round
one cycle after the tlast is the seed 5 pattern, and the two later rounds
fail the same way on port 1's grant after the checker took port 0's empty
grant first::

    BENCH FAIL cycle 5520: bearer 66: grant on port 1 (B 951, accepted cycle 5446) fits no
    reservation order; ... [SDU 1 SO 0 len 943] ... state 0 reserved to 69 with 1 SDUs credited
    BENCH FAIL cycle 6215: bearer 67: grant on port 1 (B 904, accepted cycle 6123) fits no
    reservation order; ... [SDU 0 SO 0 len 64] [SDU 1 SO 0 len 822] ... state 0 reserved to 5

The same bench on RTL 1bdcaba fails the same three rounds at seed 1, and so
does 61230de.

Run BM4 repeated this with one change in a copy of the bench. In
``advance_bearer`` the state without the grant taken is kept whenever a
grant of another port is still open (``if (waiting)`` in place of
``if (fits == 0 ? waiting : may_lead)``).

.. list-table::
   :header-rows: 1

   * - Run
     - Bench checker
     - RTL
     - Result
   * - backpressure, seed 5, bench b0ecc8e
     - as committed
     - 1bdcaba
     - fails at cycle 7,890
   * - backpressure, seed 5, bench b0ecc8e
     - changed
     - 1bdcaba
     - passes
   * - padding_order, seeds 1 to 8
     - as committed
     - 3c4b073
     - fails at every seed, 1 of 9 rounds on the pattern
   * - padding_order, seeds 1 to 8
     - changed
     - 3c4b073
     - passes, 1 of 9 rounds on the pattern
   * - padding_order, seed 1
     - as committed
     - 1bdcaba
     - fails
   * - padding_order, seed 1
     - changed
     - 1bdcaba
     - passes
   * - twelve entries, seeds 1 to 16
     - changed
     - 3c4b073
     - 192 of 192 pass, none stopped at the limit of 32 states

Run BM5 is the bad input. ``tests/faults/miss_pair_credit.patch`` drops a
credit that lands with a same-bearer pair in ``resv_arbiter``. With the
changed checker, ``+test=padding_order`` failed at seeds 1 and 2 (FAULT
CAUGHT), on the checker and on the run's own count of rounds::

    BENCH FAIL cycle 5461: bearer 66: grant on port 1 (B 951, accepted cycle 5446) fits no
    reservation order; 2 of 2 SDUs seen, queue end 1574, 1 open grants, 0 bytes in, ...
    BENCH FAIL cycle 7034: no round left the header bytes of the new SDU to port 0's late grant

With the committed checker the run fails on the good RTL, so the fault
tells nothing there. The fault runner's copy used 3 build jobs.

Seed sweep
----------

Run W2 is ``scripts/bench_sweep.sh`` on a clean worktree of 6c58ef9 (bench
and RTL of 3c4b073 with the sweep script of 6c58ef9), every entry of
``design.json`` at seeds 1 to 64, 3 jobs. 765 of 768 runs passed. The
backpressure entry passed at all 64 seeds.

.. list-table::
   :header-rows: 1

   * - Entry
     - Passed
     - Failing seeds
   * - ``stall``
     - 61
     - 41, 48, 52
   * - the other eleven entries
     - 64 each
     - none

.. list-table::
   :header-rows: 1

   * - Figure (W2)
     - Minimum
     - Mean
     - Maximum
   * - ``lane_beats_per_cycle``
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
   * - ``first_burst_small_lane_beats_per_cycle``
     - 0.669
     - 0.721
     - 0.760
   * - ``held_ingress_beats_per_cycle``
     - 0.765
     - 0.784
     - 0.802
   * - ``stall_other_lane_beats_per_cycle`` (61 passing seeds)
     - 0.244
     - 0.262
     - 0.272
   * - ``stall_ingress_beats_per_cycle`` (61 passing seeds)
     - 0.799
     - 0.818
     - 0.827
   * - ``resume_stream_beats_per_cycle``
     - 0.944
     - 0.944
     - 0.944
   * - ``lone_stream_beats_per_cycle``
     - 1.000
     - 1.000
     - 1.000
   * - ``grant_latency_cycles``, ``resume_latency_cycles``
     - 15
     - 15
     - 15

The three stall seeds fail the same way, and 61230de fails them too::

    BENCH FAIL cycle 12453: ingress stopped at cycle 5885 while one lane was held

At seed 41 ``sdu_tready`` falls at 5,885 and stays low, no grant is offered
and no lane but the held one has an open grant. A copy of the bench that
prints each bearer of the generator at cycle 12,000 shows 252 of 256 blocks
in use and every bearer 0 to 15 with 581 to 1,505 bytes queued, while the
generator's guess of its reserved end equals its queue end. No block is
free, so the low ready is the interface note's, and the generator offers
nothing because its guess runs ahead of the reservations. With
``gen_resync`` set in the stall run the three seeds pass, with
``stall_other_lane_beats_per_cycle`` about 0.30. This points to the
stimulus, not the RTL, and was checked at those three seeds only.

Fixes
-----

Commit 4207adb takes the checker change (the untaken state is kept
whenever another port's grant of the bearer is open) and sets
``gen_resync`` in the stall run. ``padding_order`` joined the ``order``
entry in 365934f. With both, and the RTL of 4923b93, the 64-seed sweep W3
(commit b82299c, verification note, Seeds) passed all 768 runs, stall at
seeds 41, 48 and 52 among them, with ``stall_other_lane_beats_per_cycle``
0.298 to 0.307.

Open
----

- The generator cause of the stall seeds was traced at seed 41 only; the
  other two were seen to pass with the fix.
- The four-state simulator did not run the changed checker on
  ``padding_order``.
