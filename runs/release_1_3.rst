Release 1.3 (commit 1f38d50): the busy copy's synchronizer behind its wrapper, top layout T22 and make signoff M9
===================================================================================================================

Release 1.2's mend of the ring reset against a running command gave the
ring side a copy of the ``clk`` side's busy state through two flops written
in ``cfg`` itself. The requirements put every synchronizer behind a
wrapper, so the copy now goes through ``sync_2ff`` (``u_cfg.u_busy_sync``,
0818f92). The wrapper resets its stages to 0, so it takes the inverted
level, as the lane's ring node does for its request, and the copy still
reads busy from a ring reset until it holds a sample of the ``clk`` side.
No port behaviour changes. Every other synchronizer of both levels was
already an instance of ``sync_2ff`` or ``reset_sync``: the RTL's
``ring_clk`` processes and the scan stage's list of flops kept out of the
chains were read for this, and neither shows another two-flop
synchronizer. The change is in the spine, so only the top was laid out
again (T22, from the RTL); the lane's layout is release 1.1's.

Bench
-----

The fault patches ``races_ring_reset_busy`` and
``races_fill_and_ring_reset`` take the spine back to release 1.1's
handshake. Their ``cfg.sv`` part is now the ``diff -u`` from the new
``cfg.sv`` to that of 91bbfa9; the patched copy's ``cfg.sv`` equals
91bbfa9's byte for byte.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - W9: every bench entry at seeds 1 and 2 on 0818f92
     - 24 of 24 passed
   * - ``ring_reset_command`` (on ``wrap+ring+snwrap12``) with
       ``races_ring_reset_busy``
     - caught at 4 of 4 seeds: a BEARER read after a ring reset 0 cycles
       into the old read shows the old command's result
   * - the same with ``races_fill_and_ring_reset``
     - caught at 2 of 2 seeds
   * - W10: every bench entry at seeds 1 to 64 at 9eed15e (RTL and bench
       of 0818f92), ``SWEEP_LONG=0``
     - 768 of 768 passed; mixed workload 0.912 to 0.935 (mean 0.926),
       ingress 0.696 to 0.755, grant latency 15 at every seed, small SDUs
       0.703 to 0.725, ingress while lane 0 is held 0.765 to 0.802, all
       as in W8

make signoff M9
---------------

M9 is ``make signoff`` at 0818f92 in the project's build folder, with
``THREADS=8``, ``SIGNOFF_THREADS=8`` (lane) and ``SIGNOFF_TOP_THREADS=4``.
A local CI run and the sweep W10 ran beside the top's sign-off, which
took longer than U22 for that.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - lane layout (R8 and the ECO stage), found up to date
     - pass
     - 1 s
   * - lane views, the released abstract, abstract check
     - pass
     - 44 s
   * - top layout T22
     - pass; ``final/rlc_array.def`` ``14e85051...``
     - 633 s
   * - lane sign-off S18, ``--record``
     - SIGNOFF PASS, 27 passed, lock among them
     - 1,889 s
   * - scan shift of both levels, four-state reset check, exception
       coverage, the lane's equivalence proof, both equivalence proofs of
       the top, views and their checks, protocol models
     - pass
     - 446 s in all
   * - top sign-off U23, ``--record``
     - SIGNOFF PASS, 29 passed, lock among them
     - 7,005 s
   * - targets, flat timing F10, flat clock figures
     - pass
     - 109 s

Top layout T22
~~~~~~~~~~~~~~

T22 runs the top's stages 1 to 10 from the RTL of 0818f92, as T21 did
from 7ab186c's. The scan stage kept 86 flops out of the chains, as in
T21: the six stages of the spine's three synchronizers (``u_ack_sync``,
``u_request_sync``, ``u_busy_sync``), 63 registers that sample held
crossing data and 17 that load from those. The spine's chains hold
3,995, 3,995, 3,993 and 63 of its 12,046 scan flops, so all four return
their input inverted.

.. list-table::
   :header-rows: 1

   * - Figure
     - T21
     - T22
   * - Flow's final slack, func, SS setup / FF hold
     - +6.0 / +6.1 ps
     - +14.7 / +6.7 ps
   * - Sign-off slack, setup / hold
     - +6.9 / +5.8 ps (U22)
     - +33.7 / +5.4 ps (U23)
   * - Global route, gcell edges over the adjusted capacity
     - 7
     - 9, each by one track, all with free tracks
   * - Router violations
     - 0
     - 0
   * - Cells (flow count)
     - 77,968
     - 78,551
   * - Hold buffers
     - 4.50% of cell area
     - 4.08% (5,521 cells)

Lane, S18
~~~~~~~~~

S18 signs off the same lane database as S17 and gives every figure of
S17: +61.0 ps setup, +4.5 ps hold, IR 0.31% on each rail, 14,222 cells,
mutants 27 of 30 and 18 of 20 with the same survivors, coverage 100% of
lines and 99.6% of branches. ``--record`` left the lane's rows of
``runs/signoff.csv`` unchanged.

Top, U23
~~~~~~~~

.. code-block:: text

   slack       setup/func/SS 0.033715 ns (at least 0), grant3_valid to clockgate$_341/ENA
   slack       output_setup/func/SS 0.10583 ns (at least 0), rst_n to grant0_ready
   slack       hold/func/FF 0.0054 ns (at least 0), u_ingress.skid[0][50]$_DFFE_PP_/QN to u_ingress.skid[1][50]$_DFFE_PP_/SI
   slack       output_hold/func/FF 0.04293 ns (at least 0), u_grant_in.g_port[0].ready_q$_SDFF_PP0_/QN to grant0_ready
   ir          drop/VDD 1.7301 % (at most 2.5), 12.1 mV at hold42029 (203.121, 265.41)
   ir          drop/VSS 1.556 % (at most 2.5), 10.9 mV at u_lane3 (235.2, 69.936)
   size        cells 59424 cells (at most 1.62e+05), buffers and ties aside; 108000 planned
   mutants     all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   mutants     control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   coverage    lines 99.701 % (at least 90), 2000 of 2006 covered
   coverage    branches 99.263 % (at least 90), 808 of 814 covered
   crossings   synchroniser/u_cfg.request 3 crossings
   drc         deck ran 258 rules
   SIGNOFF PASS rlc_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Against U22, ``runs/signoff.csv`` changes setup slack from 6.918 to
33.715 ps, hold slack from 5.782 to 5.4 ps, power from 145.00 to 144.41
mW, cell area from 11,360.3 to 11,287.4 um2, wire length from 950,962 to
979,156 um, ``synth_cells`` from 60,401 to 60,594 and timed endpoints
from 56,312 to 56,316. Die, core and the bench figures of the sign-off's
seed are unchanged. The draw's survivors are again top 15 and top 28. The
RTL check leaves 6 of 39,633 compare points to random cycles
(``u_ingress.sdu_length[1]`` to ``[3]`` and 3 more; U22 left 8), and
``make top-routed-equivalence`` proved T22 equal to the RTL in M9.

Targets and flat timing F10
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make targets`` passed every target on T22: top utilization 52.8%
(11,287.4 um2 over 21,362.6), top SLVT share 10.22%, top hold buffers
4.08% of cell area, channels 1.09 to 1.11 um and 9.74 um, levels IR drop
2.04% on VDD and 1.87% on VSS; the lane's figures are S18's. Flat timing
F10 (``runs/flat_timing.txt``) gives +46.3 ps setup (func, SS, the same
grant path as the top's sign-off) and +4.4 ps hold (FF, from the input
``sdu_tdata[107]`` into ingress), and the flat clock figures a tap spread
of 10.6 ps, insertion of 400.7 ps and a skew of 60.7 ps at SS, within 15,
595 and 100 ps.

What was not run
----------------

No ``--release`` run was made for 1.3. ``.ci/run`` from a clean clone with
an empty HOME passed 19 of 19 steps at 9eed15e (32 minutes, beside the
top's sign-off) and again at 715c0bf, which names the release (52
minutes; the survivor proofs' step, which runs beside the others, took
3,114 s).
