Backpressure run at other seeds
===============================

The backpressure run passed at seed 1, which sign-off uses, but failed at
seeds 5, 7 and 8 (and 11 and 20) on the RTL of 9ed5fd8 with the same
message::

    BENCH FAIL cycle 3631: bearer 10: grant on port 1 (B 332, accepted cycle 3541) fits no
    reservation order; 2 of 2 SDUs seen, queue end 1162, 2 open grants, ...

Diagnosis
---------

We traced seed 5. The tlast of SDU 1 of bearer 10 is accepted in cycle 3540,
and grants for the bearer arrive on ports 0, 1 and 2 in cycle 3541. The
arbiter's pointer stands at port 1, so ports 1 and 2 are reserved in 3544,
the cycle in which the SDU's credit lands, and port 0 in 3545. Ports 1 and
2 therefore get empty ranges and port 0 gets the SDU. Every step is allowed
by the interface note: the rotating order of the grant ports, the window in
which a grant accepted just after a tlast may or may not see the SDU, and
the rule that a reservation in the credit cycle is computed on avail before
the credit. Seeds 7 and 8 show the same sequence.

The testbench's order checker was stricter than the note. When port 0's
grant finished first, the checker took it as the next reservation and
dropped the history in which the unfinished grants of ports 1 and 2 had been
reserved first with empty ranges. When port 1's empty beat arrived, no state
was left that allowed it.

Fix
---

The checker now also keeps the state without a finished grant taken when an
unfinished grant of another port could have been reserved first with an
empty range, and counts progress only when its set of states changes. Its
state limit per bearer rose from 16 to 32, because the resets run now
reaches 15 states. The RTL is unchanged.

Results
-------

Verilator builds of the committed RTL with the changed testbench, seeds 1
to 8.

.. list-table::
   :header-rows: 1

   * - Run
     - Old checker
     - New checker
   * - backpressure
     - fails at 5, 7, 8
     - passes at every seed
   * - the ten other runs but bearers
     - pass
     - pass
   * - bearers
     - fails (fault F8)
     - fails (fault F8)
   * - workload lane_beats_per_cycle, seeds 1 to 8
     - 0.914 0.874 0.920 0.865 0.900 0.836 0.939 0.865
     - the same

A wider checker could let a wrong order through, so we ran two mutants of
the reservation arbiter, built with the new testbench, on the workload,
backpressure, order, segment, stall, small and latency runs at seeds 1 to 3.
Both were caught.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - the avail left after a credit ignores a first request that took
       everything
     - workload, backpressure, order, small, stall (traffic did not finish)
   * - a second same-bearer request gets its net budget when the first took
       all avail
     - workload, backpressure, order, small, stall (fits no reservation
       order)

The sign-off's own mutant check could not judge the change, because the
bearers run still fails.
