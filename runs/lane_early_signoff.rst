Lane, early sign-off
====================

We ran ``signoff run signoff/rlc_lane.toml --early`` on the placed DEF of
P2 and P3 (``make lane-early``), about 50 s each.

Result
------

The constraints are complete and their exceptions hold, but the lane's
configuration has no port budgets yet::

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  sdc          13 of 21 items passed
     fail input_delay/func: head_pop, job_block[0], job_block[1] and 165 more:
          no [[timing.port]] gives input_ns (the SDC has [0, 0.55] ns as written at SS)
     fail driver/func: clk, head_pop, job_block[0] and 317 more: driven by
          BUFx2_ASAP7_75t_L, and no [[timing.port]] gives its driver

The first run (P1) also failed ``driver`` on ``clk`` and ``ring_clk``,
which had no driving cell. The constraints now drive every input, clocks
included.

Cause and fix
-------------

The locked limits of the lane carry no ``[[timing.port]]`` entries, and
the lane's budgets belong in its own configuration. With the lane's
budgets added as ``[[timing.port]]`` entries (driver BUFx2_ASAP7_75t_L,
4 fF, the func delays of each interface and 3.0 ns for every port in
shift) in a scratch copy of the configuration, the same early run gave
SIGNOFF PARTIAL with all five groups passed. Those entries still have to
be added to ``signoff/rlc_lane.toml``.

Not checked
-----------

An early run judges no slack, legal placement, clock latency or reference
pin, and the scan chains' port delays only once they are stitched.
