Top, equivalence proof of the synthesized netlist against the RTL
=================================================================

The sign-off's rtl check of release run U8 passed, but with this note::

    not a full proof: 7 of 39618 compare points rest on 20000 random cycles
    (u_ingress.sdu_length[1], u_ingress.sdu_length[2], u_ingress.sdu_length[3] and 4 more)

Its ``points.txt`` names the seven: ``u_ingress.sdu_length[1]`` to ``[4]``
and ``u_resv_arbiter.fit_two_q``, ``fit_three_q`` and ``fit_four_q``. We
proved the whole synthesized top equal to the RTL with the equivalence
checker in 16 s (run Q1), and the same job fails on a netlist with one cell
changed in either cone (Q5 and Q6). The proof is ``top-rtl-equivalence`` in
``tools/top_equivalence.mk``.

Every run used ``build/top_flow/synth/rlc_array.v`` at sha256 3120e5ef,
the netlist that U8 signed off, with the RTL tree 9ab9e20 and the bench and
RTL of 95b02b8. The make rules are those of b52a951. Runs Q1 to Q8 used 4
threads.

Cause
-----

Both groups are sums that synthesis built as one tree of full adders, with
no net left in the netlist for the RTL's partial sums. The registers
themselves are all kept under their RTL names (12,131 kept, 82 unread ones
removed), and none was moved.

- ``sdu_length`` loads ``(first_beat ? 0 : sdu_length) + keep_bytes``,
  where ``keep_bytes`` counts the 16 ``tkeep`` bits of the beat in a chain
  of 16 one-bit additions. In the netlist the masked low bits of
  ``sdu_length`` enter the same tree as the 16 keep bits. The cone of
  ``sdu_length[1]`` holds 75 cells, 12 of them full adders, and bit 3
  already has all 15 full adders of the tree. An OR2 that gates
  ``sdu_length[1]`` with ``first_beat`` feeds a full adder directly.
- ``fit_two_q``, ``fit_three_q`` and ``fit_four_q`` load
  ``share_sum + k <= ABT_POOL`` (17), where ``share_sum`` adds the four
  lanes' ``expected`` counts, each raised to ``ABT_SHARE`` (2). Each
  ``expected`` is ``lane_held`` from the bearer table, itself a count of up
  to 19 one-bit terms, plus four more grant bits. The three registers' cones
  hold 434 to 444 cells and share 430, among them 81 full adders, and the compare
  with the constant is folded into the last stage of the tree. The D pin of
  ``fit_two_q`` is an AND3 fed by an XOR2 and a NOR2 over MAJ cells of the
  tree.

The sign-off's check pairs registers by name and sweeps each next-state
function with SAT calls of 3,000 conflicts (``abc.log.cmd``). Two adder
trees of different shape share few inner points, and a
SAT solver needs far more effort to equate them. We did not rerun the sign-off's own check or its files with more effort,
since its checks are not ours to audit. Bits 0 and 5 to 13 of
``sdu_length`` did prove in its sweep. We did not find out why those went
through.

Runs
----

Q1 compares from power-up, one way. Every power-up state of the netlist has
to act as some power-up state of the RTL at all 709 outputs and at the 2,532
input pins of the 14 macros, the lanes and SRAMs, which are compared at their
pins. Registers are not paired one to one. ``scan_en`` and ``test_mode`` are
not held, and an x of the RTL has to be matched whatever value it takes.
The reference's findings list one x, a constant in ``rlc_array``. Glitches
on clocks and resets and the crossings between ``clk`` and ``ring_clk`` are
not judged. The checker's certificate of Q1 was checked by its own proof
checker. Q1 reads the synthesis stages as guides, which the checker does
not take on trust, and Q7 shows that it decides without them too.

.. list-table::
   :header-rows: 1

   * - Run
     - Job
     - Result
     - Wall time
   * - Q1
     - whole top from power-up, registers not paired
     - equivalent, 40.6 s of CPU, 1.4 GB
     - 15.9 s
   * - Q2
     - as Q1, register by register
     - undecided, with 4,415 registers without partner, the first being the
       unread ``u_grant_in.g_port[1].pin_data``
     - 153 s
   * - Q3
     - as Q2, registers may hold the complement, clock gates taken as
       enables
     - undecided, with 12,759 registers without partner
     - 82 s
   * - Q4
     - as Q3, unread registers let go
     - refused, since that setting needs registers that are not paired
     - 0 s
   * - Q5
     - as Q1, the OR2 that gates ``sdu_length[1]`` into the tree made an
       AND2
     - not equivalent, at bit 11 of the descriptor SRAM's write data
       (``sdu_length[2]``)
     - 107 s
   * - Q6
     - as Q1, the XOR2 before the D pin of ``fit_two_q`` made an XNOR2
     - not equivalent, at ``grant1_ready``
     - 110 s
   * - Q7
     - as Q1, without the synthesis stages as guides
     - equivalent, 0.47 GB
     - 11.5 s
   * - Q8
     - as Q2, clock gates taken as enables, cloned gates allowed
     - undecided, with 12,779 registers without partner
     - 40 s

Q1 was run twice, before and after the commit of the make rules, with the
same result (18.8 s the first time). Q5 and Q6 were also run twice, at 112
and 114 s the first time.

What was proved
---------------

Q1 proves that the synthesized top behaves like the RTL at every output
and every macro pin, from any power-up state. ``sdu_length`` is written to
the descriptor SRAM with every descriptor, and the ``fit`` registers decide
the grant offers, so a wrong next state of one of the seven registers in
any run would reach them, as Q5 and Q6 show.

Q1 does not prove each register's next state on its own, as the sign-off's
check does. The register-by-register jobs Q2 to Q4 and Q8 did not decide.
The checker found no partner for the 82 unread RTL registers that synthesis
removed (48 bits of ``u_grant_in`` pin data among them), and named
registers that may hold the complement and the clock gates as suspects.
The one setting that lets unread registers go needs registers that are not
paired, so we went no further with that mode. The seven points are
therefore proved only through the outputs and macro pins that they reach.

The sign-off's equiv check of U8 proved the routed netlist equal to this
netlist register by register (12,131 of 12,131 next states, with
``scan_en`` at 0). Together with Q1 the routed top is therefore proved
against the RTL at its outputs and macro pins in functional mode.

Removing the gap
----------------

The trees end only where another reader or a keep needs the partial sum.
A keep on ``keep_bytes`` in ``ingress`` and on ``share_sum`` in
``resv_arbiter`` (or a register stage there) would leave points that the
sweep can match. That changes the netlist, its timing and the layout, so
we did not do it. The sign-off's configuration has no setting for the
sweep's effort, and ``[[retimed]]`` is for registers that synthesis moved,
which these are not. The gap therefore stays as the sign-off's note, with
Q1 beside it.

Repeating it
------------

``make -f tools/top_equivalence.mk top-rtl-equivalence`` runs Q1 on
``build/top_flow/synth/rlc_array.v`` with a budget of 600 s, and
``top-rtl-equivalence-bad`` runs Q5 and Q6. Each fault changes the first
cell of the named type that a breadth-first walk back from the register's D
pin meets, so it follows a new netlist. Only an equivalent verdict passes
the proof, and only a not-equivalent verdict passes a bad input, so an
undecided, timed-out or crashed run fails either rule. Outputs go to
``build/top_eq/``. Both rules run in CI after the top's synthesis.

Not checked here
----------------

- Each register's next state on its own with the equivalence checker.
  The sign-off's rtl check proved 12,124 of them and left the seven to
  random cycles.
- Glitches on clocks and resets, and the crossings between the two clocks.
- The lanes' and SRAMs' insides. The lane has its own proof
  (``lane_equivalence.rst``).
- Scan mode in the routed netlist, which the sign-off's equiv check
  compares with ``scan_en`` at 0 only.
