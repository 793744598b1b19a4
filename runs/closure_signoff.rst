Closure sign-off, make signoff M2
=================================

M2 is one ``make signoff`` from a clean worktree of commit 69ab7f6, with an
empty build folder, ``THREADS=8`` for the top's layout and
``LANE_THREADS=4`` for the lane's. It rebuilt the lane (R8) and the top
(T16) to GDS with results identical to the routes of the working tree
(same DEF checksums), signed off the lane with ``--record`` beside the top's
layout, then signed off the top with ``--record`` beside the project's own
checks, and ended with the target measurements and flat timing. Before the
top's sign-off began, the worktree was moved to 5b94e50, whose only change
that a check reads is the ``rlc_array:mutants`` row of ``signoff/pending``.

An earlier run, M1 (5ba0b12), stopped at the lane's sign-off on its lock
check: the lane's limits file in the repository still held the old size
setting (48,000 cells) while the locked copy holds 29,000. The earlier copy
of the locked files had skipped it, because both files had the same size
and date. Every other check of the lane passed in M1. The lock was copied
by content (69ab7f6) and M1 stopped.

Lane, S8
--------

SIGNOFF PASS, 27 checks passed.

.. code-block:: text

   slack       0.060972 ns (at least 0), rd_req_ready to clockgate$_1/ENA
   ir          0.30843 % (at most 0.5), 2.16 mV at u_grant_queue.u_queue.u_ram (VDD and VSS alike)
   size        14178 cells (at most 43500), buffers and ties aside; 29000 planned
   mutants     86.667 % (at least 85), 26 of 30 caught; control 90 %, 18 of 20
   coverage    lines 100 %, 570 of 570; branches 99.569 %, 231 of 232
   SIGNOFF PASS rlc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Hold is +4.5 ps at FF, and the workload figures of the lane's bench runs
are 0.930 (all slots) and 0.924 (first slot) at its seed.

Top, U6
-------

SIGNOFF OPEN, 28 checks passed, mutants open on their pending row. It took
92 minutes on three threads.

.. code-block:: text

   slack       setup +9.7 ps (SS), hold +5.6 ps (FF), both modes
   ir          1.7096 % (at most 2.5), 12 mV at clkbuf_4_8__f_htree_spine_clk; VSS 1.5483 %, 10.8 mV at u_lane3
   size        59049 cells (at most 1.62e+05), buffers and ties aside; 108000 planned
   goals       3 of 3: die 72,173 um2, workload 0.93, grant latency 15 cycles
   mutants     83.333 % (at least 85), 25 of 30 caught [open]
   SIGNOFF OPEN rlc_array (not signed off): 28 passed; open: mutants

The survivors were 4, 14, 17, 23 and 28. Survivor 4 turns off the grant
queue's direct path and costs one cycle of latency. The interface note now
gives the lone grant's latency as at most 15 cycles, the latency run fails
above it (bench ef4eebb), and run M3 (lock, design, bench, coverage and
mutants on the working tree of b25c3d6) caught 26 of 30 (86.7%) and 20 of 20 in control, with
coverage unchanged. M3 failed only on the pending row, which had nothing
left to hold, and the row was removed. No whole run of the top was made
after that.

Project checks
--------------

Every check passed but ``make targets``, which failed on two faults of its
own script. It added the VDD drop and the VSS rise of a level and judged the
sum against the limit, which holds per rail (lane 0.617% summed, 0.308% on
each rail), and it compared the sign-off's copy of the top's layout with the
routed DEF byte by byte, while sign-off writes the top's routing blockages
in another order. Both were fixed (a7a76b4, 98f7034) and the measurements
were run again on M2's outputs: every target passes, with IR 0.308% on each
lane rail, 1.710% and 1.548% at the top, and 2.018% and 1.857% for both
levels added, each rail against 3%.

Flat timing F4 read the sign-off parasitics of both levels: setup +12.8 ps
(func, SS), hold +3.6 ps (FF, from the input sdu_tdata[106] into the spine), tap spread 7.0 ps at SS and
8.5 ps at FF, insertion 397.7 ps, skew 59.8 ps.

The lane's release run S9 (``signoff run signoff/rlc_lane.toml --release``
at 2d3edfe, on R8 with bench ef4eebb) gave SIGNOFF PASS with 28 checks,
its record compared with S8's. The top's release run was not made.
