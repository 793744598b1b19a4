Lane throughput by cause of loss
================================

The specification asks each lane for 0.9 beat a cycle over the mixed-grant
workload. At fc96f44 the bench's ``workload`` run gave 0.836 to 0.939 over
seeds 1 to 8 and the 64-byte run (``small``) about 0.73. We counted where
the missing cycles go, found that most of them are the latency of a new
grant before its first beat, and cut two cycles of that latency inside the
lane, one in the grant queue and one in the aligner.

Loss monitor
------------

``tb/perf/lane_loss_monitor.sv`` is bound into the bench and added to its
file list by ``tb/perf/loss.f``. It uses the bench's own window (all four
lanes hold a grant, measurement on) and charges every window cycle of every
lane to a beat or to exactly one cause. A missing beat at the output is
traced back through the lane's fixed pipeline, and the first rule that
holds names the cause:

1. The output holds a beat that is not taken (``stop``).
2. The header stage got the first bank beat of a piece that starts deeper
   in its beat than its header is long, a beat that only fills the held
   register (``first``).
3. The request register held a refused bank request. It is ``ingress`` if
   the ingress write had the bank by its refusal count, else ``bank``.
4. The read engine had nothing to request: the staging buffer stopped it
   (``stop``), or the next block was not yet looked up (``link``).
5. The lane had no piece, so the segmenter's state two cycles before the
   read engine needed one is taken. The lane's own range was stalled on
   job credits (``credit``), the retire table (``retire``) or a descriptor
   read (``desc``).
6. The lane's queue head was empty. The grant was taken at the port but
   not yet reserved into the lane (``grant``), sat in the lane's grant
   queue (``queue``), was offered at the port and not yet taken (``port``),
   or no grant for the lane had been offered (``empty``).
7. The head was not eligible. It was just popped (``start``), its bearer
   was not in the bearer table (``miss``), an older reservation of the
   bearer was unserved (``order``), the bearer's entry was loading or
   walking (``load``), or the lane had too few job credits for the
   bearer's queued SDUs (``credit``).
8. The head was eligible and was being picked and started (``start``), or
   the segmenter served another lane or a flush (``busy``).

The columns add up to the window for every lane. Every run prints a
``LOSS CHECK`` line, which fails when the lanes' windows or summed beats
differ from the bench's, when a beat arrives in a cycle that the trace
charged to a cause, or when a cycle lands in ``other``. It passed on all
the runs below. With ``+loss_delay=4`` (one cycle short of the pipeline)
it failed as it should, with 24 cycles in ``other``. ``tb/perf/loss_sum.py``
sums the tables of several logs.

The charge goes to the place where the missing piece or grant was when the
lane needed it. A cycle of latency removed anywhere between the grant port
and the output therefore shows up in the earliest columns (``grant``,
``empty``), not only in the column of the stage that lost it.

Losses before and after
-----------------------

Lanes summed, seeds 1 to 8. Before is fc96f44 with the monitor of ed16dd1
(runs ``before_runs``), after is the same tree with the grant queue of
1bdcaba (runs ``after_runs``). Other engineers' commits landed between
fc96f44 and 1bdcaba (among them the slot workload), so these two runs
compare the grant queue alone, on the continuous workload of fc96f44. The
columns left out were zero in all four sets (``stop``, ``retire``,
``other``).

========  ==========  =========  ==========  =========
Column    workload    workload   small       small
          before      after      before      after
========  ==========  =========  ==========  =========
cycles    10,484      10,456     10,140      10,104
beats     9,341       9,393      7,385       7,380
grant     449         424        548         511
empty     361         318        313         307
port      45          40         32          32
queue     25          10         48          45
bank      138         125        171         173
start     57          80         302         314
busy      28          20         1,158       1,143
first     16          14         14          14
load      10          28         28          42
order     12          0          48          51
miss      0           0          90          89
link      1           4          0           0
ingress   1           0          0           0
credit    0           0          0           0
desc      0           0          3           3
========  ==========  =========  ==========  =========

The ``empty`` count is 8 cycles a lane for every opening of the window in
the continuous workload: the window opens when the last lane takes a grant,
and its output starts that many cycles later.

Cause
-----

In the mixed workload, 880 of the 1,143 lost cycles (8.4% of the window)
are the latency of a new grant before its first beat (``grant``,
``empty``, ``port``, ``queue``). The windows are short (258 to 383 cycles
a run), because the generator lets lanes run dry between grants, so each
refill of a lane costs the whole grant-to-beat latency. Bank refusals come
next with 138 (1.3%), and no other cause reaches 60.

With 64-byte SDUs the largest cause is the segmenter serving another lane
(``busy``, 11.4%), as the plan expects for one piece a cycle shared by four
lanes, then the grant latency (9.3% together).

Most of the grant latency lies in the spine's grant path (grant ports,
reservation arbiter and bearer table), which was being changed at the same
time and was left alone. The lane's part is its grant queue, which
registered every reservation before it could reach the head registers.

Fix
---

Commit 1bdcaba lets a reservation that finds nothing older in the grant
queue (no input register, macro or read in flight, a free head register)
land in the head registers in the cycle it arrives. Any other reservation
takes the old path through the input register, so the order is unchanged.
The new path runs from the ``resv_valid`` port (550 ps input delay) through
a few gates to the enables of the head registers.

Results
-------

========================================  =========================  ==========================
Figure                                    Before                     After
========================================  =========================  ==========================
``lane_beats_per_cycle``, seeds 1 to 8    0.914 0.874 0.920 0.865    0.912 0.903 0.920 0.895
                                          0.900 0.836 0.939 0.865    0.763 0.898 0.944 0.919
summed over seeds 1 to 8                  0.891                      0.898
``small_lane_beats_per_cycle``, summed    0.728 (0.704 to 0.738)     0.730 (0.704 to 0.741)
``grant_latency_cycles`` (seed 1)         17                         16
lane cells (FLOW-040)                     14,399                     14,360
routed setup WNS, slow corner             +69.3 ps                   +54.0 ps
routed hold WNS                           +4.5 ps                    +4.5 ps
========================================  =========================  ==========================

The lane's "before" layout is the team's baseline ``build/lane_flow``,
built from the lane RTL before the change, and the "after" layout is
``make -f tools/flow.mk lane-route`` on the working tree's lane sources,
equal to 1bdcaba's (build ``throughput/lane``). In
both the worst setup path runs from ``rd_req_ready`` to a clock gate of the
read engine, which the change does not touch, and the new path from
``resv_valid`` to ``head_valid`` has +79.2 ps. We take the drop from
+69.3 ps as placement variation, because that path is unchanged. Routing
finished with 0 violations.

The summed rate rose by 0.7 points, but single seeds moved both ways. The
grant arrives a cycle sooner, every later decision shifts, and the short
windows make each seed's figure chaotic: seed 5 fell from 0.900 to 0.763,
with a window of 267 cycles in which its grant path charged 119 cycles.
On this workload the target is not met on every seed before or after.

Regression on fc96f44 with the grant queue of 1bdcaba: all twelve bench
runs (``workload``, ``latency``,
``backpressure``, ``stall``, ``small``, ``segment``, ``order``, ``flush``,
``wrap``, ``ring``, ``bearers``, and ``resets`` with
``+verilator+rand+reset+2 +verilator+seed+7``) pass at seeds 1 to 8,
96 of 96, in Verilator (run ``regress``).

Second cut on the slot workload
-------------------------------

The slot workload (eight slots, each refilling the queues and then
granting a quarter of the queued bytes on every port in one burst) was
committed while we measured, and 1bdcaba carries it. On that bench the grant latency is still the largest
loss, so commit 7a3007d removes the aligner's input register. The bank
beat is rotated straight from the ``rd_data`` port (450 ps input delay)
into the aligner's output register, and the slot tokens, context take and
retire move one cycle earlier with it. Runs ``mid_runs`` are 1bdcaba and
``after2_runs`` are 1bdcaba with the aligner of 7a3007d, seeds 1 to 8,
lanes summed.

========  ==========  ==========
Column    1bdcaba     7a3007d
========  ==========  ==========
cycles    112,116     110,584
beats     103,645     102,531
grant     3,209       3,108
empty     1,792       1,568
port      224         224
bank      1,395       1,387
start     416         393
first     301         286
load      173         150
busy      132         153
other     784         752
========  ==========  ==========

========================================  =========================  ==========================
Figure                                    1bdcaba                    7a3007d
========================================  =========================  ==========================
``lane_beats_per_cycle``, summed          0.924 (0.914 to 0.932)     0.927 (0.917 to 0.934)
``small_lane_beats_per_cycle``, summed    0.718 (0.714 to 0.723)     0.718 (0.710 to 0.724)
``grant_latency_cycles``                  16 (run ``regress``)       15 (run ``regress2``)
lane cells (FLOW-040)                     14,360                     14,185
routed setup WNS, slow corner             +54.0 ps                   +60.5 ps
routed hold WNS                           +4.5 ps                    +5.0 ps
========================================  =========================  ==========================

The ``empty`` column fell by exactly 224, one cycle for each of the 224
window openings, and every seed is above 0.9 in both columns. The worst
setup path is again ``rd_req_ready`` to a read-engine clock gate, and no
``rd_data`` path is among the reported worst. Routing finished with 0
violations (build ``throughput/lane_aligner``).

Regression with 7a3007d's aligner (run ``regress2``): eleven runs pass at
seeds 1 to 8. ``bearers`` stops at the bench's watchdog on all eight
seeds, and it does the same at 1bdcaba without the change (run
``mid_bearers``), a miss of the spine's share rule that is recorded with
that work.

On the slot workload the monitor's check fails. About 100 cycles a run
(784 over eight seeds at 1bdcaba) fall in ``other``, so some loss in the
spine changes that came with the slot workload is not covered by the rules
above. The monitor now measures each lane's pipeline depth from its first
bank beat (7aeb5a1), since the aligner change shortened it from five
cycles to four.

Not measured
------------

- Neither change was run through the lane's sign-off, its equivalence
  proof, gate-level simulation or its mutant and coverage runs, and the top
  was not rebuilt.
- The 784 ``other`` cycles on the slot workload are not explained.
- The monitor of 7aeb5a1 was checked at 1bdcaba and with 7a3007d, not
  rerun on fc96f44.
- Seeds 9 to 16 were not run.
- The ``grant`` column was not split into bearer-table misses and the
  arbiter's own pipeline, so the proposal below rests on reading the RTL.
- Power was not measured.

Proposed for the spine's grant path
-----------------------------------

In the reservation arbiter, a lookup miss holds both requests and every
port until the fill has installed the bearer, and the arbiter takes two
grants a cycle from four ports. We propose to let the second request, and
the other ports, go on past a miss of a different bearer, keeping each
port's own grants in order, and to count first how many ``grant`` cycles
fall in a miss. 
Proposed text for the plan
--------------------------

The following section is proposed for doc/plan.rst.

.. code-block:: rst

   Throughput
   ----------

   A lane streams one beat a cycle once it has pieces and its bank sequence
   is offset from the other lanes'. The workload measures the rate only
   while all four lanes hold a grant, and each refill of a lane costs the
   whole latency from grant port to first beat (15 cycles). That latency is
   the largest loss. At 7a3007d it takes 4.4% of the slot workload's
   window, against 1.3% for bank refusals and under 0.7% for each other
   cause, and the rate is 0.927 over seeds 1 to 8 (lowest seed 0.917).
   With 64-byte SDUs the segmenter, one piece a cycle for four lanes, is
   the limit (0.718).

   A loss monitor bound into the bench (``tb/perf/loss.f``) charges every
   lost cycle of each lane to one cause and must agree with the bench's own
   window and beat count. A change meant to raise the rate should be shown
   on its table, summed over seeds, because single seeds move by several
   points when any timing changes.
