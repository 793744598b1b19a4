Configuration handshake fix and the top's fix stage (T19)
=========================================================

The run that answers top survivor 15 (``cfg_restart_rtl`` in
``tests/formal``) found that the spine's configuration block lost a
command after a short core reset. A read of bearer 1 completes, the core
side raises its acknowledge, and the core reset pin falls three cycles
later for four cycles. The ring side has already taken the acknowledge and
drops its request, but the core reset cleared both the acknowledge and the
request synchronizer, which then still saw the request high for a cycle
after the release. The core started the read again. The ring side saw the
acknowledge fall, showed the command complete, and took the next command,
a configure of bearer 2. The repeated read's acknowledge answered it, so
STATUS counted the configure with no refusal, and a read of bearer 2 gave
LCID 0 where 9 was written. On the RTL of 218e010 the run failed in 10 of
80 cases (delays 0 to 9 after the acknowledge, resets of 4 to 16 cycles,
seed 1), all with the pin rising 5 to 8 cycles after the acknowledge.

Since 0f72132 the request synchronizer and the acknowledge take no core
reset, as the lane's PDU_COUNT handshake since 6287d28. A command that was
running when the reset came is started again, which the interface note
allows (Resetting one domain), and one that had completed is not.

.. list-table::
   :header-rows: 1

   * - Check
     - RTL 218e010
     - RTL 0f72132
   * - ``cfg_restart_tb``, 80 delay and reset cases, seed 1
     - 70 pass, 10 fail
     - 80 pass
   * - the same at seeds 2 and 3
     - 
     - 160 pass
   * - every bench entry at seeds 1 and 2 (``SWEEP_LONG=0``)
     - 
     - 24 of 24 pass
   * - ``make reset-x``
     - 
     - pass
   * - ``make -C tests/formal top15 top15-bad`` (3a109e1)
     - 
     - every target as required

Fix stage
---------

The top's fix stage reads T16 and copies into it the changed fan-in cones
of the RTL's netlist. The handshake fix takes the core reset off three
registers, so synthesis names them as other kinds of flop, and the stage
first stopped on names found in one netlist only. It now matches registers
without the kind in their names and renames them to the new netlist's
names, as the lane's stage does (0eca898). It was run in a worktree of
3a109e1 with a copy of M6's build after the top's stages were redone
there, ``THREADS=8``.

.. code-block:: text

   eco_cones: 31 of 15362 sink pins differ in simulation
   eco_cones: the routed netlist agrees with the old one at 16027 pins
   eco_cones: 380 cells added, 156 removed, 572 routed nets reused
   eco_cones: 5 registers renamed
   fix: 410 cells added, 156 removed, 1133 nets rerouted
   [INFO DRT-9903] check_drc: 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - T18 (loader fix only)
     - T19 (both fixes)
   * - cells added, removed
     - 276, 154
     - 410, 156
   * - nets rerouted
     - 801
     - 1,133
   * - router violations
     - 0
     - 0
   * - flow's final report, setup at SS, hold at FF (func)
     - 
     - +1.7 ps, +5.9 ps
   * - sign-off setup at SS, hold at FF
     - +10.7 ps, +5.6 ps (U13)
     - +10.8 ps, +5.6 ps (U15)
   * - sign-off IR drop, VDD and VSS
     - 1.71%, 1.55% (U11)
     - 1.71%, 1.56% (U16)

The sink pins that differ are the loader fix's and the three registers of
the handshake. Two of the renamed registers, the ring side's acknowledge
synchronizer, keep their ring reset in their data logic, which the
simulation of the cones shows unchanged, and only their names change.

``make top-routed-equivalence`` proves the routed T19 equivalent to the
RTL of 3a109e1. ``make scan-top`` shifts all 16 chains.

U15 is ``signoff run signoff/rlc_array.toml --only slack,electrical``
and U16 ``--only ir,equiv,rtl`` on T19, both passed. U16's RTL check left
16 of 39,618 compare points to random cycles (``u_ingress.sdu_length[1]``
to ``[13]`` and the three ``u_resv_arbiter`` fit registers), where U7 left
7.

Not run on T19: the whole sign-off, flat timing, the hand-off views and
the lane's part, which the fix does not touch.
