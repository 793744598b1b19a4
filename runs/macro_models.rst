Macro models without a held read
================================

The five SRAM models in ``rtl/mem/models/`` used to keep ``rd_out`` after a
cycle without a read and after a write. The macros promise read data only in
the cycle after a read (``ce_in`` high, ``we_in`` low), so a wrapper that
read the output outside that cycle passed the bench on a held word. This
left the read-data hold of the staging buffer and of the context table
untested. They were top mutants 17 and 23 of the release draw.

Models
------

Since commit 0e8c7d5 each model writes with a plain overwrite as before. It
loads ``rd_out`` from the array after a read and with an unknown word after
every other cycle.

.. list-table::
   :header-rows: 1

   * - Cycle before
     - Old models
     - Four-state simulation
     - Two-state simulation
   * - Read
     - Addressed word
     - Addressed word
     - Addressed word
   * - Write
     - Last word read
     - X
     - New word every cycle
   * - ``ce_in`` low
     - Last word read
     - X
     - New word every cycle

Under the bench build's options (``--x-initial unique --x-assign unique``)
Verilator turns each ``'x`` of the source into one value, drawn once at
start from the run's seed. A small testbench that loaded ``'x`` every cycle
read ``ed0641036f35cfef`` in every cycle at seed 1 and ``707b0c0bf5e4216b``
at seed 2. A plain ``'x`` would therefore be a held word again. Each model
now XORs the X with a generator of the word's width that steps every cycle
(a linear congruential step, multiplier 1 modulo 4 and increment 1, with its
upper half folded onto the lower). A four-state simulator still gives X,
because X XOR anything is X. This was checked on the same small testbench
in Icarus Verilog and in the team's four-state simulator. In Verilator the
word after an idle or write cycle changed in every cycle, and only the read
after a write returned the written word. The models use no system task, so
they keep to the rules that the sign-off sets for RTL.

Bench sweep
-----------

Every bench entry of ``design.json`` was run at seeds 1 to 16 with the
sweep script on RTL and bench 0e8c7d5, in a clean copy of the commit
(``build/models/sweep``). All 192 runs passed, so no run saw a wrapper or
unit use a macro output in a cycle where the macro promises nothing. The workload
figures are unchanged (0.930 and 0.924 at seed 1).

Hold faults
-----------

Two faults force the read-data hold on, as the release mutants do, by
loading ``read_done`` with 1 every cycle. ``model_stage_hold`` changes
``mem_stage``, so it covers both halves of every lane's staging buffer and
not only lane 0's upper half. ``model_context_hold`` changes
``mem_context``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Seeds
     - New models
     - Old models (95b02b8)
   * - ``model_context_hold``
     - workload
     - 1 to 4
     - caught at 4 of 4
     - missed
   * - ``model_context_hold``
     - bearers
     - 1 to 4
     - missed
     - not run
   * - ``model_stage_hold``
     - backpressure+stall
     - 1 to 4
     - missed
     - not run

With the new models, the workload run fails in the same way at every seed::

    BENCH FAIL cycle 614: configure of bearer 0  refused

The context table's hold serves one cycle. A configuration command on a
bearer outside the bearer table reads the row in ``F_WAIT`` and checks it
in ``F_DATA`` (read data valid). When the configuration is accepted, the
write is issued from ``F_DATA`` with ``ce`` low on the macro in that cycle,
and in ``F_CONF_WRITE`` the command result is taken again from
``conf_ok``, that is from the held row. With the hold forced on, the row
there is noise and the configuration is refused. The bearers run makes no
such configuration (``F_CONF_WRITE`` was never entered at seed 1), so it
cannot see the fault.

The staging buffer's hold serves no cycle of the design. ``stage_buf``
uses the macro data only through ``push_data`` while ``read_stage2`` is
high, and the output port loads ``push_data`` only with ``push_valid``.
``read_stage2`` is the read request two cycles late, just as ``read_done``
is, because a read and a write are never issued in the same cycle. A probe
copy of ``stage_buf`` counted every cycle out of reset of all twelve
entries at seed 1:

.. list-table::
   :header-rows: 1

   * - Probe count, all lanes
     - Cycles
   * - ``read_stage2`` high (macro data used)
     - 5,556
   * - used with the upper half's ``read_done`` low
     - 0
   * - used with the lower half's ``read_done`` low
     - 0
   * - ``read_stage2`` unlike ``read_done``
     - 0

The same probe in ``abt`` counted 3,625 ``F_DATA`` cycles, each with
``read_done`` high, and 202 ``F_CONF_WRITE`` cycles, each served by the
hold. Mutant 17 can therefore change no output of the top. The patch stays
in as a listed miss.

Sign-off function checks
------------------------

Lock, design, bench and mutants were run at both levels with four threads
on a clean copy of commit 0e8c7d5, into ``build/models/top_function`` and
``build/models/lane_function``. The draws are those of the release, and
only the verdicts moved against the release runs (lane S11, top U8).

.. list-table::
   :header-rows: 1

   * - Level
     - Release runs S11 and U8
     - New models
   * - Top, all modules
     - 26 of 30, survivors 14, 17, 23, 28
     - 27 of 30 (90%), survivors 14, 17, 28
   * - Top, control logic
     - 20 of 20
     - 20 of 20 (100%)
   * - Lane, all modules
     - 27 of 30, survivors 4, 22, 24
     - 27 of 30 (90%), survivors 4, 22, 24
   * - Lane, control logic
     - 18 of 20, survivors 96, 100
     - 18 of 20 (90%), survivors 96, 100

.. code-block:: text

   PASS  bench        16 of 16 items passed, 78 s
   PASS  mutants      2 of 2 items passed, 634 s
   all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Top mutant 23 is now caught by the wrap+ring run (``configure of bearer 50
refused`` at cycle 614). Top mutants 19, 24, 30, 91 and 105 hung before and
now fail, and lane mutants 13, 104 and 108 failed before and now hang, which
counts the same. The lane's bench and mutants took 165 s and 266 s. The
lane's own draw holds no hold mutant that the models could answer (lane
mutant 11, the grant queue's hold, is proved equivalent as before).

Four-state runs
---------------

The simulator's make include ran the fourteen bench runs in four states on
the same copy of 0e8c7d5 at seeds 1 to 4 (``build/models/fourstate``). All
56 passed, so no X from a macro reached a check or an output that the bench
judges.

The same runs are weaker against the context fault. With
``model_context_hold`` patched in, the workload run passed at seeds 1 and
2. The refused bit of the ring's STATUS word is then X, and the bench reads
ring data into an ``int``, which turns X into 0, so the configuration looks
accepted. A copy of the bench that fails a ring read with an unknown bit
caught the fault at both seeds and passed all fourteen runs on the
unpatched design at seed 1::

    BENCH FAIL cycle 614: ring read of address 00000003 returned 010X

Coverage
--------

Coverage was run at both levels on the same copy (``build/models/top_coverage``
and ``build/models/lane_coverage``) and passed.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - Top
     - 99.60% (1,989 of 1,997)
     - 99.12% (789 of 796)
   * - Lane
     - 100% (570 of 570)
     - 99.57% (231 of 232)

Gate-level runs
---------------

The sign-off's gate-level check was run at both levels on the same copy,
with the netlists of the release layout (the same checksums as in U8), into
``build/models/lane_gatesim`` and ``build/models/top_gatesim``. Every run
passed on the synthesized and the final netlist, from three random starts
and from all ones. The lane took 555 s and the top 872 s.

Not run
-------

The bench has failed a ring read with an unknown bit since commit c19cb38.
The runs of this record used bench 0e8c7d5, without that check, and were not
repeated on it. A first attempt at the
sign-off runs on the working tree did not build the bench, because another
bench include was being edited at the time, and it was not counted.
