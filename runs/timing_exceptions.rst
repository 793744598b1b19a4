Timing exceptions by endpoint
=============================

Every timing exception of both levels is matched here against the paths it
names, so that the sign-off record can say which exception covers which
endpoints in each mode. We count with ``flow/exception_endpoints.tcl`` in
OpenROAD's timer. The script reads one routed level at SS and one mode's
SDC, but holds each exception with its line and reason instead of applying
it. Each exception's ``-from``, ``-through`` and ``-to`` objects are then
given to ``find_timing_paths`` with unconstrained paths included, one path
to each endpoint, for setup where the exception applies to setup and for
hold where it applies to hold. An endpoint counts as covered when a path of
that kind reaches it. Case analysis of the mode is in force, so an
exception is not credited with paths that the mode's constants block.
Unconstrained paths are needed because the reset pins have no input delay
at the top, and a path from them is timed by its exception alone.

After the counts the script applies every exception as written and runs
``check_setup -unconstrained_endpoints`` before and after. Because
``check_setup`` does not list an endpoint whose every path is false, each
endpoint that a false path covers is also asked for a constrained path
before and after. The run fails on a missing input, on an exception without
a reason of three words or more right above it, on an endpoint that the
exceptions add to the unconstrained list, and on an endpoint left without a
setup check by false paths. A lost hold check is listed but does not fail,
because the first stage of a synchronizer has no hold relation to the other
clock.

Runs
----

Both runs read the same layouts: the routed top netlist
``build/top_flow/final/rlc_array.v`` (written 22:06, sha256 683b06bf) with
the lane as its SS Liberty view (``rlc_lane_slow.lib``, 3d149ccb) and
abstract, and the routed lane DEF ``build/lane_flow/final/rlc_lane.def``
(21:52, ebff04ac). No parasitics were read and clocks are ideal, which does
not change which paths an exception names. The script is that of commit
5763aee.

* X1 read the SDC files of commit fc96f44, before any change here.
* X2 read the SDC files of commit ae7dbbd, after the changes below.

A top session took about 30 s and 1.7 GB on two threads, a lane session
about 10 s. The command for one level and mode was::

    EXC_LEVEL=rlc_array EXC_MODE=func EXC_SDC=constraints/rlc_array.func.sdc \
    EXC_NETLIST=build/top_flow/final/rlc_array.v \
    EXC_LANE_LEF=build/lane_flow/views/rlc_lane.lef \
    EXC_LANE_LIB=build/lane_flow/views/rlc_lane_slow.lib \
    EXC_REPORT=build/exceptions/top_func.txt EXC_THREADS=2 \
    openroad -no_init -exit flow/exception_endpoints.tcl

The lane takes ``EXC_LEVEL=rlc_lane`` and its DEF as ``EXC_NETLIST``.

Endpoints per exception
-----------------------

Lines are those of X2 (X1's line where it differs). A bus is shown with
``[*]`` and the flops carry the suffix that synthesis gave them, left out
here.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Exception
     - Reason (short)
     - X1 setup
     - X1 hold
     - X2 setup
     - X2 hold
     - Endpoints
     - Matches reason
   * - top, func
     - line 80 (X1 74), ``set_max_delay 1000`` from ``rst_n ring_rst_n``
     - pins reach the synchronizers' clear pins (X2 adds the ready ports that the assertion clears)
     - 5,180
     - 
     - 9
     - 
     - In X1 ``u_link_table.link[*]/D`` (2,048), ``u_abt.sn_q[*]/D`` (288) and every other synchronously reset flop, ``u_lane*/rst_n`` and ``u_lane*/ring_rst_n``. In X2 ``u_core_reset.stage*/RESETN``, ``u_ring_reset.stage*/RESETN``, ``grant*_ready`` and ``sdu_tready``
     - X1 no, X2 yes
   * - top, func
     - line 82 (X1 76), ``set_false_path -hold`` from ``rst_n ring_rst_n``
     - asynchronous pin, no hold relation
     - 
     - 5,180
     - 
     - 9
     - as the line above
     - X1 no, X2 yes
   * - top, func
     - line 88 (X1 82), ``set_false_path`` from ``u_core_reset.stage2*`` to ``grant*_ready``
     - release cannot change a grant ready port
     - 4
     - 4
     - 4
     - 4
     - ``grant0_ready`` to ``grant3_ready``
     - yes
   * - top, func
     - line 94 (X1 89), ``set_max_delay 1000`` from ``ring_clk`` to ``clk``
     - commands and their request, held data
     - 18
     - 
     - 18
     - 
     - ``u_cfg.cmd_bearer[*]``, ``cmd_lcid[*]``, ``cmd_op[*]``, ``cmd_sn18``, ``u_cfg.u_request_sync.stage1``
     - objects yes, X1's reason stood above the other direction
   * - top, func
     - line 96 (X1 87), ``set_max_delay 1000`` from ``clk`` to ``ring_clk``
     - acknowledge and read data coming back
     - 47
     - 
     - 47
     - 
     - ``u_cfg.sn_q[*]``, ``avail_q[*]``, ``bearer_q[*]``, ``refused_q``, ``u_cfg.u_ack_sync.stage1``
     - objects yes, X1's reason stood above the other direction
   * - top, func
     - line 98 (X1 91), ``set_false_path -hold`` from ``clk`` to ``ring_clk``
     - asynchronous clocks
     - 
     - 47
     - 
     - 47
     - as line 96
     - yes
   * - top, func
     - line 100 (X1 93), ``set_false_path -hold`` from ``ring_clk`` to ``clk``
     - asynchronous clocks
     - 
     - 18
     - 
     - 18
     - as line 94
     - yes
   * - top, shift
     - line 62, ``set_max_delay 10000`` from ``clk`` to ``ring_clk``
     - only the functional handshake crosses
     - 1
     - 
     - 1
     - 
     - ``u_cfg.u_ack_sync.stage1/D``
     - yes
   * - top, shift
     - line 64, ``set_max_delay 10000`` from ``ring_clk`` to ``clk``
     - the same in the other direction
     - 1
     - 
     - 1
     - 
     - ``u_cfg.u_request_sync.stage1/D``
     - yes
   * - top, shift
     - lines 66 and 68, ``set_false_path -hold`` between the clocks
     - asynchronous clocks
     - 
     - 1 and 1
     - 
     - 1 and 1
     - as lines 62 and 64
     - yes
   * - lane, func
     - line 15, ``set_max_delay 1000`` from ``clk`` to ``ring_clk``
     - held count and request into ``ring_clk``
     - 17
     - 
     - 17
     - 
     - ``u_lane_regs.count_ring[*]/D`` (16), ``u_lane_regs.u_sync_request.stage1/D``
     - yes
   * - lane, func
     - line 17, ``set_max_delay 1000`` from ``ring_clk`` to ``clk``
     - acknowledge into its synchronizer
     - 1
     - 
     - 1
     - 
     - ``u_lane_regs.u_sync_acknowledge.stage1/D``
     - yes
   * - lane, func
     - lines 19 and 21, ``set_false_path -hold`` between the clocks
     - unrelated clocks
     - 
     - 17 and 1
     - 
     - 17 and 1
     - as lines 15 and 17
     - yes
   * - lane, shift
     - line 17 (X1 16), ``set_max_delay 1000`` from ``clk`` to ``ring_clk``
     - held count and request into ``ring_clk``
     - 1
     - 
     - 1
     - 
     - ``u_lane_regs.u_sync_request.stage1/D``
     - objects yes, X1's reason called 1 ns one clk period
   * - lane, shift
     - line 19 (X1 18), ``set_max_delay 1000`` from ``ring_clk`` to ``clk``
     - acknowledge into its synchronizer
     - 1
     - 
     - 1
     - 
     - ``u_lane_regs.u_sync_acknowledge.stage1/D``
     - yes
   * - lane, shift
     - lines 21 and 23 (X1 20 and 22), ``set_false_path -hold`` between the clocks
     - unrelated clocks
     - 
     - 1 and 1
     - 
     - 1 and 1
     - as the two lines above
     - yes

In shift the lane's count flops take their scan input, so only the request
synchronizer is left of the count crossing.

Totals against the sign-off command
-----------------------------------

The sign-off command's timing run on the routed top
(``build/signoff/base_top_timing/report.json``, before the changes here)
gives ``exceptions=13``, ``excepted_endpoints=10624`` of
``timed_endpoints=53950``. An older run on the lane gave 72 excepted
endpoints. Its way of counting is its own, and our totals do not match it.
We list 11 exceptions at the top (7 in func, 4 in shift) where it lists 13.

.. list-table::
   :header-rows: 1

   * - Level
     - Count
     - X1
     - X2
     - Sign-off command
   * - top
     - func, distinct endpoints, setup / hold
     - 5,197 / 5,197
     - 74 / 74
     - 
   * - top
     - shift, distinct endpoints, setup / hold
     - 2 / 2
     - 2 / 2
     - 
   * - top
     - sum of the four distinct counts
     - 10,398
     - 152
     - 10,624
   * - lane
     - func, distinct endpoints, setup / hold
     - 18 / 18
     - 18 / 18
     - 
   * - lane
     - shift, distinct endpoints, setup / hold
     - 2 / 2
     - 2 / 2
     - 
   * - lane
     - sum of the four distinct counts
     - 40
     - 40
     - 72

The top's X1 sum is about 2% below the sign-off figure, and the reset
exceptions make up nearly all of it. The lane's 72 is exactly twice its
func count (36), which a count of the crossing in shift as in func, or of
two corners, would give. We did not find out which.

What was narrowed
-----------------

The reset synchronizer's test-mode bypass (``rst_out_n = test_mode ?
rst_in_n : stage2``) is mapped in the routed top to an OA222 with a
redundant term that still takes the inverted pin. With ``test_mode`` at 0
the gate's output no longer depends on the pin, but the timer's constant
propagation does not block that input. Through it the reset pins appeared
to reach every synchronously reset flop of the spine, the lanes' reset
pins, the configuration synchronizers and the ready ports, and the max delay
and hold false path from the pins covered all 5,180 of them. Their reason
names only the synchronizers' clear pins. Both now end at
``u_core_reset.stage*/RESETN`` and ``u_ring_reset.stage*/RESETN``, found by
query, and at ``grant*_ready`` and ``sdu_tready``. The two ready ports stay
because ``grant_in`` and ``ingress`` clear ready at once when the core reset
asserts, and the grant ready false path states that the assertion is
bounded by the pin's delay. The timer does not follow a clear pin through
its flop, so the path through the bypass gate is the one that stands for the
assertion. The reason above the exceptions says this (commit 8d4c338).

The paths from the reset pins to the synchronously reset flops are now
unclocked at the top in func, which is right for a pin that cannot reach
them with ``test_mode`` at 0. Their endpoints keep their own checks, and
``check_setup`` still finds no unconstrained endpoint in func.

Two reasons were corrected without a change of objects or values. At the top
in func the command reason stood above the exception from ``clk`` to
``ring_clk``, which covers the acknowledge and results, and the two lines
swap places (commit 75d9506). In the lane's shift SDC the 1 ns bound was
called one clk period, which is 10 ns in shift (commit ae7dbbd).

Unconstrained endpoints
-----------------------

.. list-table::
   :header-rows: 1

   * - Level, mode
     - X1 without / with exceptions
     - X2 without / with exceptions
     - Hold checks removed by false paths (X1 and X2)
   * - top, func
     - 0 / 0
     - 0 / 0
     - 17, ``u_cfg.cmd_*`` held command data
   * - top, shift
     - 6,263 / 6,263
     - 6,263 / 6,263 (SDC unchanged)
     - 2, the first stages of ``u_ack_sync`` and ``u_request_sync``
   * - lane, func
     - 0 / 0
     - 0 / 0
     - 0
   * - lane, shift
     - 10,257 / 10,257
     - 10,257 / 10,257
     - 2, the first stages of ``u_sync_request`` and ``u_sync_acknowledge``

No exception adds an unconstrained endpoint or removes a setup check at
either level. The unconstrained endpoints in shift are there without any
exception. They are ``D`` pins of scan flops, which the scan enable
deselects, and in larger number ``SI`` pins that no path reaches at all, for
example ``u_grant_queue.side[*][*]/SI`` (2,109) in the lane and
``u_bank_arb.g_bank[*].u_bank.held[*]/SI`` (935) at the top. The clock does
reach such a flop in shift through its clock gate (seen on
``u_grant_queue.side[0][0]`` of the lane). Why no path
arrives at these ``SI`` pins was not found, and it should be looked at
with the scan chains before sign-off.

The check was seen to fail on three bad inputs in ``build/exceptions``: the
lane's func SDC with a false path to ``pdu_valid`` added (setup check lost),
the same with a false path that has no reason above it, and a missing SDC.

Not checked
-----------

* Only the SS libraries were read. The fast corner names the same paths
  under the same case analysis, but it was not counted.
* The top was counted with the lanes as Liberty views, so the lanes'
  exceptions are counted at the lane alone and not in the flat netlist.
* The sign-off command was not run again on the changed SDC, so its
  counts for X2 are not known.
* The layouts were built with the X1 constraints and were not rebuilt.
* The reset query names the flop pin ``RESETN`` and the instance names of
  the routed netlist, as the grant ready false path already did. Whether
  synthesis finds these objects when it reads the SDC was not checked.
