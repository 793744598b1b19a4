// Read engine against its mutated copy, with the read's block and beat compared only on a request.
module read_engine_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_valid,
  input  logic [7:0]  issue_block,
  input  logic [2:0]  issue_beat,
  input  logic [10:0] issue_more,
  input  logic        issue_single,
  input  logic        issue_crosses,
  input  logic        issue_empty,
  input  logic [3:0]  issue_rot,
  input  logic        issue_flush,
  input  logic        stop,
  input  logic        rd_req_ready,
  input  logic        link_req_ready,
  input  logic        link_rsp_valid,
  input  logic [7:0]  link_rsp_next
);

  // BOTH COPIES
  logic       issue_take [2];
  logic       rd_req_valid [2];
  logic [7:0] rd_req_block [2];
  logic [2:0] rd_req_beat [2];
  logic       link_req_valid [2];
  logic [7:0] link_req_block [2];
  logic [5:0] token [2];
  logic [3:0] token_rot [2];

  read_engine gold (
    .clk, .rst_n, .issue_valid, .issue_block, .issue_beat, .issue_more, .issue_single,
    .issue_crosses, .issue_empty, .issue_rot, .issue_flush, .issue_take (issue_take[0]), .stop,
    .rd_req_valid (rd_req_valid[0]), .rd_req_block (rd_req_block[0]), .rd_req_beat (rd_req_beat[0]),
    .rd_req_ready, .link_req_valid (link_req_valid[0]), .link_req_block (link_req_block[0]),
    .link_req_ready, .link_rsp_valid, .link_rsp_next,
    .token_data (token[0][0]), .token_gap (token[0][1]), .token_first (token[0][2]),
    .token_last (token[0][3]), .token_empty (token[0][4]), .token_rot (token_rot[0])
  );

  read_engine_mutant mutant (
    .clk, .rst_n, .issue_valid, .issue_block, .issue_beat, .issue_more, .issue_single,
    .issue_crosses, .issue_empty, .issue_rot, .issue_flush, .issue_take (issue_take[1]), .stop,
    .rd_req_valid (rd_req_valid[1]), .rd_req_block (rd_req_block[1]), .rd_req_beat (rd_req_beat[1]),
    .rd_req_ready, .link_req_valid (link_req_valid[1]), .link_req_block (link_req_block[1]),
    .link_req_ready, .link_rsp_valid, .link_rsp_next,
    .token_data (token[1][0]), .token_gap (token[1][1]), .token_first (token[1][2]),
    .token_last (token[1][3]), .token_empty (token[1][4]), .token_rot (token_rot[1])
  );

  assign token[0][5] = 1'b0;
  assign token[1][5] = 1'b0;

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
  // The lane partition note gives a read's block and beat only with its valid.
  always_comb begin
    if (started) begin
      assert (issue_take[0] == issue_take[1]);
      assert (rd_req_valid[0] == rd_req_valid[1]);
      if (rd_req_valid[0]) begin
        assert (rd_req_block[0] == rd_req_block[1]);
        assert (rd_req_beat[0] == rd_req_beat[1]);
      end
      assert (link_req_valid[0] == link_req_valid[1]);
      assert (link_req_block[0] == link_req_block[1]);
      assert (token[0] == token[1]);
      assert (token_rot[0] == token_rot[1]);
    end
  end

`ifndef PORTS_ONLY
  // INDUCTION STRENGTHENING
  // Only the block of an entry without a read can differ.
  always_comb begin
    if (started) begin
      assert (gold.state == mutant.state);
      assert (gold.link_wait1 == mutant.link_wait1);
      assert (gold.link_wait2 == mutant.link_wait2);
      assert (!gold.state.link_have || (gold.link_next == mutant.link_next));
      assert ({gold.request.req, gold.request.gap, gold.request.beat, gold.request.first, gold.request.last,
               gold.request.empty, gold.request.rot}
           == {mutant.request.req, mutant.request.gap, mutant.request.beat, mutant.request.first,
               mutant.request.last, mutant.request.empty, mutant.request.rot});
      assert (!gold.request.req || (gold.request.block == mutant.request.block));
      assert ({gold.spare.req, gold.spare.gap, gold.spare.beat, gold.spare.first, gold.spare.last,
               gold.spare.empty, gold.spare.rot}
           == {mutant.spare.req, mutant.spare.gap, mutant.spare.beat, mutant.spare.first,
               mutant.spare.last, mutant.spare.empty, mutant.spare.rot});
      assert (!gold.spare.req || (gold.spare.block == mutant.spare.block));
      for (int i = 0; i < 3; i++) begin
        assert (gold.token_pipe[i] == mutant.token_pipe[i]);
      end
    end
  end
`endif

endmodule
