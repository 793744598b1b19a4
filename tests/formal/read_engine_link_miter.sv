// Read engine against its mutated copy, each with a link table of its own that is free in the same cycles.
module read_engine_link_miter #(
  parameter int LOOKUP_WAIT = 3     // most cycles that a lookup may be refused in a row
) (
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
  input  logic        link_accept     // the table takes a waiting lookup, in the same cycles for both copies
);

  // The next block is the block plus a step that starts at any value and never changes
  logic [7:0] link_step;

  always_ff @(posedge clk) begin
    link_step <= link_step;
  end

  // BOTH COPIES
  logic       issue_take [2];
  logic       rd_req_valid [2];
  logic [7:0] rd_req_block [2];
  logic [2:0] rd_req_beat [2];
  logic       link_req_valid [2];
  logic [7:0] link_req_block [2];
  logic       link_req_ready [2];
  logic       link_rsp_valid [2];
  logic [7:0] link_rsp_next [2];
  logic [4:0] token [2];
  logic [3:0] token_rot [2];

  read_engine gold (
    .clk, .rst_n, .issue_valid, .issue_block, .issue_beat, .issue_more, .issue_single,
    .issue_crosses, .issue_empty, .issue_rot, .issue_flush, .issue_take (issue_take[0]), .stop,
    .rd_req_valid (rd_req_valid[0]), .rd_req_block (rd_req_block[0]), .rd_req_beat (rd_req_beat[0]),
    .rd_req_ready, .link_req_valid (link_req_valid[0]), .link_req_block (link_req_block[0]),
    .link_req_ready (link_req_ready[0]), .link_rsp_valid (link_rsp_valid[0]),
    .link_rsp_next (link_rsp_next[0]),
    .token_data (token[0][0]), .token_gap (token[0][1]), .token_first (token[0][2]),
    .token_last (token[0][3]), .token_empty (token[0][4]), .token_rot (token_rot[0])
  );

  read_engine_mutant mutant (
    .clk, .rst_n, .issue_valid, .issue_block, .issue_beat, .issue_more, .issue_single,
    .issue_crosses, .issue_empty, .issue_rot, .issue_flush, .issue_take (issue_take[1]), .stop,
    .rd_req_valid (rd_req_valid[1]), .rd_req_block (rd_req_block[1]), .rd_req_beat (rd_req_beat[1]),
    .rd_req_ready, .link_req_valid (link_req_valid[1]), .link_req_block (link_req_block[1]),
    .link_req_ready (link_req_ready[1]), .link_rsp_valid (link_rsp_valid[1]),
    .link_rsp_next (link_rsp_next[1]),
    .token_data (token[1][0]), .token_gap (token[1][1]), .token_first (token[1][2]),
    .token_last (token[1][3]), .token_empty (token[1][4]), .token_rot (token_rot[1])
  );

  // LINK TABLES
  // A lookup accepted in cycle t is answered in cycle t + 2, as the partition note gives.
  for (genvar c = 0; c < 2; c++) begin : g_table
    logic [2:0]      waited;
    logic [1:0]      taken = '0;
    logic [1:0][7:0] taken_block;

    assign link_req_ready[c] = link_accept || (waited == 3'(LOOKUP_WAIT));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waited <= '0;
        taken[0] <= 1'b0;
        taken[1] <= 1'b0;
      end else begin
        waited <= (link_req_valid[c] && !link_req_ready[c]) ? waited + 3'd1 : 3'd0;
        taken[0] <= link_req_valid[c] && link_req_ready[c];
        taken[1] <= taken[0];
      end
      taken_block[0] <= link_req_block[c];
      taken_block[1] <= taken_block[0];
    end

    assign link_rsp_valid[c] = taken[1];
    assign link_rsp_next[c] = taken_block[1] + link_step;
  end

  // START IN RESET
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // PIECES AS THE JOB TABLE GIVES THEM
  // A piece's flags follow from its first beat and beat count, and it waits unchanged until taken.
  logic [11:0] last_beat;
  logic        waiting;
  logic [31:0] issue_fields;
  logic [31:0] waiting_fields;

  assign last_beat = {9'd0, issue_beat} + {1'b0, issue_more};
  assign issue_fields = {issue_block, issue_beat, issue_more, issue_single, issue_crosses, issue_empty,
                         issue_rot, issue_flush};

  always_ff @(posedge clk) begin
    waiting <= rst_n && issue_valid && !issue_take[0];
    waiting_fields <= issue_fields;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (issue_empty) begin
      assume (issue_single && !issue_crosses);
    end else begin
      assume (issue_single == (issue_more == 11'd0));
      assume (issue_more < 11'd16);    // short pieces keep the search short
      assume (issue_crosses == (last_beat >= 12'd8));
    end
    if (started && rst_n && waiting) begin
      assume (issue_valid && (issue_fields == waiting_fields));
    end
  end

  // READS AND TOKENS
  always_comb begin
    if (started) begin
      assert (issue_take[0] == issue_take[1]);
      assert (rd_req_valid[0] == rd_req_valid[1]);
      if (rd_req_valid[0]) begin
        assert (rd_req_block[0] == rd_req_block[1]);
        assert (rd_req_beat[0] == rd_req_beat[1]);
      end
      assert (token[0] == token[1]);
      assert (token_rot[0] == token_rot[1]);
    end
  end

endmodule
