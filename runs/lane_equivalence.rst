Lane, equivalence proof against the RTL
=======================================

``make lane-equivalence`` proves the placed, scan-stitched lane netlist against
the RTL. It passed in about 5 s on the RTL of 80ccb14, with eight job
entries, in the mode that lets the netlist's power-up states stand for the
RTL's. On the RTL with twelve job entries (207e832, and the same netlist
at 704094c) it ends undecided. We ran it in a clean clone at 207e832 on 6
to 8 threads:

.. list-table::
   :header-rows: 1

   * - Mode
     - Resets named
     - Result
     - Wall time
   * - replace
     - no
     - exit 2: no relation between the registers found; 8 golden bits of
       ``u_header_gen.held`` without partner
     - 7 min 46 s
   * - replace, after 704094c
     - no
     - exit 2: no relation found; outputs ``pdu_be`` differ from states that
       the RTL can start in
     - 7 min 26 s
   * - settled
     - no
     - exit 2: budget of 600 s used up at 425 s of the search
     - 10 min
   * - reset
     - ``rst_n``, ``ring_rst_n``, 2 cycles
     - exit 2: budget used up; the reset leaves registers unset
     - 11 min
   * - reset, unset registers chosen after reset
     - both
     - exit 2: budget used up at 657 s, no relation found
     - 11 min

The eight ``held`` bits were a register that nothing read, and 704094c
removed them from the RTL. What is left points at states that only a
random start reaches: the job table's 4-bit pointers now wrap at 12, so
values 12 to 15 exist in the netlist's power-up states but have no RTL
meaning. We have not found a job setting that decides it within CI's time,
so the proof is taken out of the CI count and stands open in
``signoff/pending``. The sign-off command's own equiv (final against
synthesized netlist) and rtl (final netlist against the RTL, by proof and
20,000 random cycles) checks passed on the routed lane in run S5.
