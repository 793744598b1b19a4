// Output port against its mutated copy, with fields compared only on an offered beat.
module out_port_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push_valid,
  input  logic [127:0] push_data,
  input  logic         push_first,
  input  logic         push_end,
  input  logic [4:0]   push_bytes,
  input  logic         push_eog,
  input  logic [15:0]  push_pad,
  input  logic [3:0]   push_carrier,
  input  logic         pdu_ready
);

  // BOTH COPIES
  logic         pop [2];
  logic         subpdu_done [2];
  logic         pdu_valid [2];
  logic [127:0] pdu_data [2];
  logic [15:0]  pdu_be [2];
  logic         pdu_first [2];
  logic         pdu_last [2];
  logic         pdu_eog [2];
  logic [3:0]   pdu_carrier [2];
  logic [15:0]  pdu_pad [2];

  out_port gold (
    .clk, .rst_n, .push_valid, .push_data, .push_first, .push_end, .push_bytes, .push_eog,
    .push_pad, .push_carrier, .pop (pop[0]), .subpdu_done (subpdu_done[0]),
    .pdu_valid (pdu_valid[0]), .pdu_ready, .pdu_data (pdu_data[0]), .pdu_be (pdu_be[0]),
    .pdu_first (pdu_first[0]), .pdu_last (pdu_last[0]), .pdu_eog (pdu_eog[0]),
    .pdu_carrier (pdu_carrier[0]), .pdu_pad (pdu_pad[0])
  );

  out_port_mutant mutant (
    .clk, .rst_n, .push_valid, .push_data, .push_first, .push_end, .push_bytes, .push_eog,
    .push_pad, .push_carrier, .pop (pop[1]), .subpdu_done (subpdu_done[1]),
    .pdu_valid (pdu_valid[1]), .pdu_ready, .pdu_data (pdu_data[1]), .pdu_be (pdu_be[1]),
    .pdu_first (pdu_first[1]), .pdu_last (pdu_last[1]), .pdu_eog (pdu_eog[1]),
    .pdu_carrier (pdu_carrier[1]), .pdu_pad (pdu_pad[1])
  );

  // START IN RESET
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // PORT VALUES
  // The interface note gives a beat's fields only while valid is high.
  always_comb begin
    if (started) begin
      assert (pop[0] == pop[1]);
      assert (subpdu_done[0] == subpdu_done[1]);
      assert (pdu_valid[0] == pdu_valid[1]);
      if (pdu_valid[0]) begin
        assert (pdu_data[0] == pdu_data[1]);
        assert (pdu_be[0] == pdu_be[1]);
        assert (pdu_first[0] == pdu_first[1]);
        assert (pdu_last[0] == pdu_last[1]);
        assert (pdu_eog[0] == pdu_eog[1]);
        assert (pdu_carrier[0] == pdu_carrier[1]);
        assert (pdu_pad[0] == pdu_pad[1]);
      end
    end
  end

`ifndef PORTS_ONLY
  // INDUCTION STRENGTHENING
  // Slots below the count were written since the last reset, so both copies hold the same beats there.
  always_comb begin
    if (started) begin
      assert (gold.count == mutant.count);
      assert (gold.ready_q == mutant.ready_q);
      assert (gold.shown_valid_q == mutant.shown_valid_q);
      assert (!gold.shown_valid_q || (gold.shown_last_q == mutant.shown_last_q));
      for (int i = 0; i < 4; i++) begin
        if (3'(i) < gold.count) begin
          assert (gold.slots[i] == mutant.slots[i]);
        end
      end
    end
  end
`endif

endmodule
