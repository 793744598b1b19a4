Parked bearers and the lane's sign-off S7
=========================================

Fault F8 stopped the bench's ``bearers`` run on every seed. Lane 0 was held
with twelve pieces of bearer 16 in its job entries and reservations of
bearers 17 to 31 in its grant queue. Every bearer-table entry was held by
those reservations, so no grant or SDU of another bearer found a victim,
and lanes 1 to 3 got 0 grants in 4,000 cycles.

Fix
---

Commit a7e6192 adds two parking slots to the bearer table (plan, Parked
bearers). An entry that only reservations hold can be evicted when no other
victim exists, its reservation counters wait in a slot, and a fill of that
bearer takes them back. The segmenter asks for a parked bearer whose
reservation reaches a lane's queue head, and its fill goes first. A limit on
the entries that one lane may hold had been tried before and was dropped,
because the run's flush part needs a held lane to hold all sixteen.

A paper review of the change found that an entry with 256 reservations
outstanding would lose its counters in an eight-bit slot (P1 in the design
review). Such an entry is no longer parked.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (360389b)
     - After (a7e6192)
   * - ``bearers`` grants on lanes 1 to 3 while lane 0 is held
     - 0
     - 366 to 375 (seeds 1 to 16)
   * - bench runs passing, seeds 1 to 16, Verilator
     - 187 of 192 at 207e832
     - 192 of 192
   * - spine cells in its own synthesis (FLOW-040)
     - 53,692
     - 53,871
   * - workload lane beats a cycle, seeds 1 to 8
     - 0.836 to 0.939
     - 0.836 to 0.939 (unchanged)

Two slots, not four: four slots with nine-bit counters added 2,098 cells and
four with eight-bit counters 1,104, against a spine about 1,000 cells under
its size bar.

Lane sign-off S7
----------------

``signoff run signoff/rlc_lane.toml -j 4 --record`` on the routed lane R7,
with the spine RTL of a7e6192 in the bench, took 16 minutes::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rlc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Coverage is 100% of lines (579 of 579) and 99.6% of branches (234 of 235;
the test-mode arm of the reset synchronizer is not reached). Mutants: 27 of
30 caught (90%), and 18 of 20 in control logic (90%). The survivors are
5 and 96 (an output slot's byte enables and last flag not cleared by the
reset), 23 and 25 (the read engine's link look-ahead) and 100 (the grant
queue's landing row). They pass the bars and still want better tests.
