// Staging buffer against a copy whose upper macro wrapper is mutated, with the push fields compared only on a pushed beat.
module stage_buf_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_first,
  input  logic         in_end,
  input  logic [4:0]   in_bytes,
  input  logic         in_eog,
  input  logic [15:0]  in_pad,
  input  logic [3:0]   in_carrier,
  input  logic         out_pop
);

  // BOTH COPIES
  logic         push_valid [2];
  logic [127:0] push_data [2];
  logic         push_first [2];
  logic         push_end [2];
  logic [4:0]   push_bytes [2];
  logic         push_eog [2];
  logic [15:0]  push_pad [2];
  logic [3:0]   push_carrier [2];
  logic         read_stop [2];

  stage_buf gold (
    .clk, .rst_n, .in_valid, .in_data, .in_first, .in_end, .in_bytes, .in_eog, .in_pad,
    .in_carrier, .out_pop, .push_valid (push_valid[0]), .push_data (push_data[0]),
    .push_first (push_first[0]), .push_end (push_end[0]), .push_bytes (push_bytes[0]),
    .push_eog (push_eog[0]), .push_pad (push_pad[0]), .push_carrier (push_carrier[0]),
    .read_stop (read_stop[0])
  );

  stage_buf_mutant mutant (
    .clk, .rst_n, .in_valid, .in_data, .in_first, .in_end, .in_bytes, .in_eog, .in_pad,
    .in_carrier, .out_pop, .push_valid (push_valid[1]), .push_data (push_data[1]),
    .push_first (push_first[1]), .push_end (push_end[1]), .push_bytes (push_bytes[1]),
    .push_eog (push_eog[1]), .push_pad (push_pad[1]), .push_carrier (push_carrier[1]),
    .read_stop (read_stop[1])
  );

  // START IN RESET
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Both copies power up alike outside the macros and their wrappers, where the mutant differs.
  // The first edge is a reset edge, but the frame table and read framing load on it from the
  // power-up control.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (gold.credit == mutant.credit);
      assume (gold.count == mutant.count);
      assume (gold.write_ptr == mutant.write_ptr);
      assume (gold.read_ptr == mutant.read_ptr);
      assume (gold.read_stage1 == mutant.read_stage1);
      assume (gold.read_stage2 == mutant.read_stage2);
      assume (gold.frame_head == mutant.frame_head);
      assume (gold.frame_tail == mutant.frame_tail);
      assume (gold.frame_count == mutant.frame_count);
      for (int i = 0; i < 16; i++) begin
        assume (gold.frames[i] == mutant.frames[i]);
      end
      for (int i = 0; i < 2; i++) begin
        assume (gold.read_first[i] == mutant.read_first[i]);
        assume (gold.read_end[i] == mutant.read_end[i]);
        assume (gold.read_bytes[i] == mutant.read_bytes[i]);
        assume (gold.read_eog[i] == mutant.read_eog[i]);
        assume (gold.read_pad[i] == mutant.read_pad[i]);
        assume (gold.read_carrier[i] == mutant.read_carrier[i]);
      end
    end
  end

  // SAME MACRO CONTENTS
  // A read returns the same word in both copies. Noise after other cycles is free in each.
  always_comb begin
    assume (gold.u_stage_low.u_ram.word == mutant.u_stage_low.u_ram.word);
    assume (gold.u_stage_high.u_ram.word == mutant.u_stage_high.u_ram.word);
  end

  // PORT VALUES
  // The output port loads the push fields only while push_valid is high.
  always_comb begin
    if (started) begin
      assert (push_valid[0] == push_valid[1]);
      assert (read_stop[0] == read_stop[1]);
      if (push_valid[0]) begin
        assert (push_data[0] == push_data[1]);
        assert (push_first[0] == push_first[1]);
        assert (push_end[0] == push_end[1]);
        assert (push_bytes[0] == push_bytes[1]);
        assert (push_eog[0] == push_eog[1]);
        assert (push_pad[0] == push_pad[1]);
        assert (push_carrier[0] == push_carrier[1]);
      end
    end
  end

`ifndef PORTS_ONLY
  // INDUCTION STRENGTHENING
  // Control and framing match. A read two cycles back is the only use of macro data, and each
  // wrapper then shows the word just read.
  always_comb begin
    if (started) begin
      assert (gold.credit == mutant.credit);
      assert (gold.count == mutant.count);
      assert (gold.write_ptr == mutant.write_ptr);
      assert (gold.read_ptr == mutant.read_ptr);
      assert (gold.read_stage1 == mutant.read_stage1);
      assert (gold.read_stage2 == mutant.read_stage2);
      assert (gold.mem_ce == mutant.mem_ce);
      assert (gold.mem_we == mutant.mem_we);
      assert (gold.frame_head == mutant.frame_head);
      assert (gold.frame_tail == mutant.frame_tail);
      assert (gold.frame_count == mutant.frame_count);
      for (int i = 0; i < 16; i++) begin
        assert (gold.frames[i] == mutant.frames[i]);
      end
      for (int i = 0; i < 2; i++) begin
        assert (gold.read_first[i] == mutant.read_first[i]);
        assert (gold.read_end[i] == mutant.read_end[i]);
        assert (gold.read_bytes[i] == mutant.read_bytes[i]);
        assert (gold.read_eog[i] == mutant.read_eog[i]);
        assert (gold.read_pad[i] == mutant.read_pad[i]);
        assert (gold.read_carrier[i] == mutant.read_carrier[i]);
      end
      if (gold.read_stage1) begin
        assert (gold.mem_ce && !gold.mem_we);
      end
      if (gold.read_stage2) begin
        assert (gold.u_stage_low.read_done && gold.u_stage_high.read_done);
        assert (mutant.u_stage_low.read_done);
        assert (gold.u_stage_low.u_ram.rd_out == mutant.u_stage_low.u_ram.rd_out);
        assert (gold.u_stage_high.u_ram.rd_out == mutant.u_stage_high.u_ram.rd_out);
      end
    end
  end
`endif

endmodule
