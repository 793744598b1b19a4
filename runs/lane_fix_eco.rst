Lane, PDU_COUNT crossing fix and its functional ECO
===================================================

The stability check of the lane node (``survivor_answers.rst``, Finding on
the PDU_COUNT crossing) failed on release 1.0's ``lane_regs`` at step 271. A
core reset that landed while a request was in flight cleared ``request``,
the acknowledge synchronizer and ``count_held``, but the ring side still
answered the old request. The handshake loop then carried two requests, and
the ring side could load ``count_held`` one or two ``clk`` cycles after the
core side had changed it.

The fix is in ``rtl/lane/lane_regs.sv`` (6287d28). The core side of the
handshake takes no reset at all. ``request`` is written as the inverse of
``acknowledge_core``, which is what the old next-state logic amounted to,
and it settles by itself from any power-up state once the acknowledge is
known. ``count_held`` still loads only while request and acknowledge are
both low. The ring side now resets as if it had just acknowledged a
request. The request synchronizer carries the inverted request, so its
reset value means "request high", and ``acknowledge`` resets to 1. After
its own reset the ring side therefore waits for the request to fall and
rise again, and it never loads a copy held from before that reset. This
matters at power-up, where the core side's flops hold any value. No
register was added, and the ring side keeps its reset.

We tried the smaller change first, in which only the acknowledge
synchronizer and ``count_held`` lose the core reset. The stability check
failed on it at step 264 in 19 s. A core reset one ``clk`` cycle after a
request rose cut the request to a single cycle, the ring side still saw
it, and the loop again held two requests.

Proofs
------

The harness is the one of a2b19dc with the ring period free between 4 and
6 ``clk`` cycles. Targets are in ``tests/formal/Makefile``. The top 14
targets now read release 1.0's node from git, since the mutant was made
there. Runs were from the fixed RTL of 6287d28 in a copy, and again in a
clean worktree of 274bf2b.

.. list-table::
   :header-rows: 1

   * - Target
     - Node
     - Result
   * - ``lane_regs_stable_rtl``
     - fixed
     - proved by PDR in 3 s
   * - ``lane_regs_fresh_rtl``
     - fixed
     - proved by PDR in 5 s
   * - ``lane_regs_stable_rtl_bad``
     - fixed, synchronizer's core reset put back (``lane_fix_ack_reset``)
     - fails at step 271, PDR, 136 s (step 256 in the worktree run)
   * - ``lane_regs_fresh_rtl_bad``
     - fixed, acknowledge that never falls (``lane_fix_sticky_ack``)
     - fails at step 165, bounded search to 240 steps, 3 s
   * - ``lane_regs_stable_release``
     - release 1.0
     - fails at step 282, PDR, 224 s (step 261 in 507 s in the worktree run)
   * - ``lane_regs_fresh_top14``, ``lane_regs_fresh_bad``
     - release 1.0 with top 14 and its bad input
     - proved in 7 s, fails at step 165 in 4 s, as before

The stability and freshness proofs join ``proofs`` and their bad inputs
join ``bad``, so ``make survivor-proofs`` runs them. The value half of the
age bound (``VALUE``) was not run on the fixed node.

The bench passed every design.json entry at seeds 1 to 4 (``bench_sweep.sh``
with ``SWEEP_LONG=0``, 48 of 48 runs, SWEEP PASS) on the fixed RTL before
it was committed. The four-state reset check passed on the same RTL
(``RESET X PASS``, every ready high 259 cycles after the release).

Layout
------

The lane's stages up to the detailed route are now built from release
1.0's RTL (``LAYOUT_COMMIT``, e9da252), and the checked-out RTL is
synthesized for the ECO stage and for sign-off. At 4 threads the rebuild
gave release 1.0's netlist and the DEF of every stage from the floorplan to
R8 with the same checksums, and so did a run at 2 threads. The views of that routed lane are written apart
(``layout_views``) and are byte for byte release 1.0's views, so the top's
layout stages keep their stamps.

``flow/rlc_lane/eco_fix.tcl`` works as the top's ``11_fix.tcl``. Synthesis
of the fixed RTL renamed the registers whose reset changed, renumbered the
clock gates, and left ``u_grant_queue.write_ptr`` ungated where release
1.0's netlist gated it. ``eco_cones.py --loose-names`` matches registers
without the flop kind in their names and clock gates by the first register
they clock, judges a register by its next state, and patches a gate's
enable like a data pin. Registers then take the new names. Without the
option the top's inputs of T18 give its patch byte for byte.

The first ECO run wired ``ring_rst_n`` straight into a new AND2, and the
sign-off's electrical check failed (``port_buffers``, 1 port). The patch
now takes a buffered copy of an input port where one exists (274bf2b). The
sign-off's IR run then stopped because its parasitics named
``count_held[4]`` without the escaped brackets that the database keeps, so
the stage escapes them in a new name (56f552c).

.. list-table::
   :header-rows: 1

   * - Step
     - Final lane (56f552c)
   * - sink pins that differ (of 6,553)
     - 27, the data pins of ``request``, ``acknowledge``, three synchronizer stages and the 16 bits of
       ``count_held``, and the enables of the six clock gates of ``count_held`` and ``count_ring``
   * - routed pins that agree with the layout's netlist
     - 7,458
   * - cells from the new cones, routed nets reused
     - 19, 23
   * - cells after repair, cells swept
     - 20 (one hold buffer), 9
   * - registers renamed
     - 20 (``request``, ``acknowledge``, ``count_held``, the acknowledge synchronizer)
   * - nets rerouted
     - 61
   * - router violations, DRC, antenna
     - 0, 0, 0

The DEF against R8 shows 20 new cells, 9 removed and the 20 renamed
registers, and no other cell moved or resized. Of the nets of R8, 69
differ. A second run in a clean worktree gave the same final DEF.

Timing and area
---------------

Extracted slack in ps from the router's timer, and the cell figures of the
stage's hold report:

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - Final lane
   * - SS setup, ``clk`` / ``ring_clk``
     - +60.5 / +2,147.6
     - +60.5 / +2,133.1
   * - SS hold, ``clk`` / ``ring_clk``
     - +19.1 / +18.6
     - +19.1 / +18.6
   * - FF setup, ``clk`` / ``ring_clk``
     - +142.3 / +2,287.7
     - +142.3 / +2,280.5
   * - FF hold, ``clk`` / ``ring_clk``
     - +5.1 / +5.0
     - +5.1 / +5.0
   * - cell area, um2
     - 3,553.4
     - 3,553.7
   * - hold buffers, share of cell area
     - 2,006, 4.59%
     - 2,007, 4.59%
   * - utilization of the core
     - 58%
     - 58%

Only the ring side's setup margin moved. ``signoff run ... --only
slack,electrical`` ran on copies of ``signoff/rlc_lane.toml`` whose
``[files]`` name each layout and its netlist. Both passed slack (36 of 36)
and electrical (13 of 13):

.. list-table::
   :header-rows: 1

   * - Sign-off figure, ps
     - R8
     - Final lane (56f552c)
   * - setup
     - +60.972
     - +60.972
   * - hold
     - +4.467
     - +4.463

The sign-off's IR check (``--only ir -j 4``, 12 minutes) passed on the
final lane with 0.309% (2.16 mV) on each rail, at the queue SRAM. R8 had
0.308% on each rail in M2 (``closure_signoff.rst``). We did not run it on
R8 again.

The final lane's LEF is the same file as R8's. Its Liberty views differ in
the timing tables and in area (4,316.625 to 4,316.946 um2). We did not
measure how far the arcs moved.

Equivalence
-----------

``make lane-equivalence`` now proves the final lane's netlist against the
checked-out RTL, and CI routes the lane for it. In a clean worktree of
56f552c with an empty build folder, at 2 threads (an earlier run of 274bf2b
at 4 threads passed the same steps):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - ``lane-place``
     - pass
     - 13 s
   * - ``lane-check``
     - pass
     - 1 s
   * - ``lane-equivalence``, route, ECO and proof
     - equivalent
     - 108 s
   * - ``lane-equivalence-bad``, one AND2 of the final netlist made an OR2
     - not equivalent, as it must
     - 30 s
   * - ``lane-early``
     - pass
     - 119 s
   * - ``lane-views``
     - pass, views from the final lane
     - 15 s

That run gave R8's DEF and the same final DEF as the build in which the
figures above were taken.

The same job on R8's routed netlist (written by the ECO stage before its
edits) against the fixed RTL, at 2 threads, ended not equivalent in 41 s,
first at ``ring_out[0]``. The proof therefore sees the fix, and the final
netlist carries it.

Not run
-------

The full sign-off of the final lane was not run, so its crossings, rtl,
equiv, frozen, structure, gate-level simulation, DRC and LVS checks were
not judged. The crossings check matters here, since the request now
enters its synchronizer inverted. The top was not built again. Its final reports, flat timing
and hand-off were not run with the final lane's views, and the bench was not
run on the routed lane.
