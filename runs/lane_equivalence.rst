Lane, equivalence proof against the RTL
=======================================

CI proves the placed, scan-stitched lane netlist equal to the RTL with the
equivalence checker (``lane-equivalence``). From the RTL of 207e832 on, with
twelve job entries, every job we tried ended undecided. The cause was an x
in the reference, and the proof now decides in 8 s (run E1). The job's
settings and the checker's own lines are in ``tools/README.rst``, section
Equivalence.

Cause
-----

The job table keeps twelve entries behind 4-bit pointers that wrap at 11.
Its reads ``issue_table[issue_ptr]`` and ``context_table[ctx_ptr]`` can
pass row 11, and the reference gives x for them. Synthesis warns of both
reads, and the reference's findings list them as x.

After reset the pointers never pass 11, so only power-up states with a
pointer at 12 to 15 reach these x. Every earlier job asked the netlist to
agree with every value that an x of the reference can take. No netlist can
do that where the x reaches an output. From power-up no relation between
the registers can then hold, and from reset the checker has to find the
bound on the pointers by itself, which it did not do within the budget.
With eight entries the 3-bit pointers cover every row, the reference has no
such x, and the same job passed in about 5 s.

The checker's findings pointed at the registers and the reset instead. Run
E0, the job of E1 with x held to every value, found 6,300 points that
differ (``pdu_be`` first), named 918 registers without partner, clock-gate
latches first, and advised naming the resets. The registers do pair. The
synthesis script already keeps them under their RTL names and polarity, and
its register record lists all 6,237 as kept and 9 as removed because
nothing reads them (``u_read_engine.state[0]`` to ``[8]``). E1 runs on the
same netlist, reference and hints and pairs them, so the missing partners
followed from the failed search and not the other way round. Naming the
resets, as attempts 3 to 5 did, only turned the job into that search for
the pointer bound.

Fix
---

The job now lets an x of the RTL take whatever value serves, which the
reference writer asks for where its findings name x. It still compares
from power-up with no reset named, so the claim is that every power-up
state of the netlist acts as a power-up state of the RTL. The x that this
lets through are the two reads past row 11 and the default arm of the ring
handshake's ``if`` in ``lane_regs``, which the register's hold arm masks.
Synthesis is unchanged, so the lane's cells and timing are too.

Attempts
--------

The first five rows ran in a clean clone at 207e832 on 6 to 8 threads, the
last three in a clean clone at b15b322 on 4 threads. Every job held
``scan_en`` and ``test_mode`` at 0, took ``scan_out`` off both sides and
left glitches and crossings unjudged.

.. list-table::
   :header-rows: 1

   * - Run
     - Compared
     - Resets named
     - x of the RTL
     - Result
     - Wall time
   * - 1
     - from power-up, one way
     - no
     - every value
     - undecided: no relation between the registers found; 8 bits of
       ``u_header_gen.held`` without partner
     - 7 min 46 s
   * - 2 (after 704094c)
     - from power-up, one way
     - no
     - every value
     - undecided: no relation found; ``pdu_be`` differs from states that
       the RTL can start in
     - 7 min 26 s
   * - 3
     - after a few settling ticks
     - no
     - every value
     - undecided: budget of 600 s used up at 425 s of the search
     - 10 min
   * - 4
     - both from reset
     - ``rst_n``, ``ring_rst_n``, 2 cycles
     - every value
     - undecided: budget used up; the reset leaves registers unset
     - 11 min
   * - 5
     - both from reset, unset registers chosen after reset
     - both
     - every value
     - undecided: budget used up at 657 s, no relation found
     - 11 min
   * - E0
     - from power-up, one way
     - no
     - every value
     - undecided: budget of 240 s used up at 211 s, no relation found
     - 212 s
   * - E1
     - from power-up, one way
     - no
     - any value
     - equivalent
     - 8 s
   * - E2
     - as E1, first AND2 cell made an OR2
     - no
     - any value
     - not equivalent: the designs differ at ``pdu_valid`` in frame 20
     - 29 s

The eight ``held`` bits of run 1 were a register that nothing read, and
704094c removed them from the RTL.

Result
------

E1 passed, with the 1,345 tap cells left out of the netlist and the three
SRAMs compared at their pins. It used 14 s of CPU and 869 MB. E2 ran the
same job on the placed netlist with one cell changed and ended with a
counterexample, so the proof fails on a bad input.

The lane built for E1 and E2 at b15b322 (``LANE_BUILD=build/eq/lane``, 4
threads) synthesized to 14,399 cells, 6,237 of them registers, in 3,579.7
um2, and the synthesis estimate of the layout missed 1 GHz by 36 ps.
``lane-route`` ended with no DRC violations, setup TNS of 0, hold buffers
at 5.37% of the cell area and these slacks:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, clk (ps)
     - Hold, clk (ps)
     - Hold, ring_clk (ps)
   * - slow
     - 69.3
     - 17.6
     - 21.4
   * - fast
     - 140.2
     - 4.5
     - 5.0

What CI runs
------------

``lane-equivalence`` runs the job of E1 with a budget of 480 s on 4
threads, and ``lane-equivalence-bad`` runs the job of E2. Both need the
placed lane, and together they take under a minute after placement. Only
an equivalent verdict passes the proof, and only a not-equivalent verdict
passes the bad input, so an undecided, timed-out or crashed run fails
either rule.

Not checked here
----------------

- Glitches on clocks and resets, and the crossings between ``clk`` and
  ``ring_clk``.
- Scan mode, because ``scan_en`` and ``test_mode`` are held at 0. The scan
  shift runs cover the chains.
- Values where the RTL gives x, which the netlist may set as it likes.
- The SRAMs, which are compared at their pins alone.
- The routed netlist. Sign-off's equiv check compares it with the
  synthesized netlist, and its rtl check compares it with the RTL.
- Proving unit by unit was not needed and has not been tried.
