// Grant queue against its mutated copy, with the head fields compared only while the head is valid.
module grant_queue_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        resv_valid,
  input  logic [7:0]  resv_bearer,
  input  logic [3:0]  resv_carrier,
  input  logic [15:0] resv_len,
  input  logic [15:0] resv_budget,
  input  logic [7:0]  resv_num,
  input  logic [8:0]  resv_age,
  input  logic        head_pop
);

  // BOTH COPIES
  logic        head_valid [2];
  logic [7:0]  head_bearer [2];
  logic [3:0]  head_carrier [2];
  logic [15:0] head_len [2];
  logic [15:0] head_budget [2];
  logic [7:0]  head_num [2];
  logic [8:0]  head_age [2];

  grant_queue gold (
    .clk, .rst_n, .resv_valid, .resv_bearer, .resv_carrier, .resv_len, .resv_budget, .resv_num,
    .resv_age, .head_valid (head_valid[0]), .head_bearer (head_bearer[0]),
    .head_carrier (head_carrier[0]), .head_len (head_len[0]), .head_budget (head_budget[0]),
    .head_num (head_num[0]), .head_age (head_age[0]), .head_pop
  );

  grant_queue_mutant mutant (
    .clk, .rst_n, .resv_valid, .resv_bearer, .resv_carrier, .resv_len, .resv_budget, .resv_num,
    .resv_age, .head_valid (head_valid[1]), .head_bearer (head_bearer[1]),
    .head_carrier (head_carrier[1]), .head_len (head_len[1]), .head_budget (head_budget[1]),
    .head_num (head_num[1]), .head_age (head_age[1]), .head_pop
  );

  // PARTITION PORT RULES
  // The spine pops only a valid head and never sends more than the queue holds.
  logic started = 1'b0;
  logic [6:0] held = '0;    // reservations in the queue since the last reset

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held + 7'(resv_valid) - 7'(head_pop);
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (rst_n) begin
      assume (!head_pop || head_valid[0]);
      assume (!resv_valid || (held < 7'd64) || head_pop);
    end
  end

  // PORT VALUES
  always_comb begin
    if (started) begin
      assert (head_valid[0] == head_valid[1]);
      if (head_valid[0]) begin
        assert (head_bearer[0] == head_bearer[1]);
        assert (head_carrier[0] == head_carrier[1]);
        assert (head_len[0] == head_len[1]);
        assert (head_budget[0] == head_budget[1]);
        assert (head_num[0] == head_num[1]);
        assert (head_age[0] == head_age[1]);
      end
    end
  end

`ifndef PORTS_ONLY
  // INDUCTION STRENGTHENING
  // Every control register matches, and a data register matches wherever it will still be read.
  always_comb begin
    if (started) begin
      assert (gold.in_valid == mutant.in_valid);
      assert (!gold.in_valid || ((gold.in_row == mutant.in_row) && (gold.in_side == mutant.in_side)));
      assert (gold.write_ptr == mutant.write_ptr);
      assert (gold.read_ptr == mutant.read_ptr);
      assert (gold.stored == mutant.stored);
      assert (gold.reading == mutant.reading);
      assert (gold.front == mutant.front);
      assert (gold.front <= 2'd2);
      assert (held <= 7'd64);
      assert (gold.stored <= 7'd64);
      assert (7'(gold.front) + 7'(gold.reading) + gold.stored + 7'(gold.in_valid) == held);
      assert (gold.write_ptr == gold.read_ptr + 6'(gold.stored));
      assert (!gold.reading || (gold.u_queue.read_done && mutant.u_queue.read_done));
      assert (!gold.reading || (gold.read_index == mutant.read_index));
      assert (!gold.reading || (gold.u_queue.rd_out == mutant.u_queue.rd_out));
      assert (!gold.reading || (gold.side[gold.read_index] == mutant.side[gold.read_index]));
      assert ((gold.front == 2'd0) || ((gold.front_row[0] == mutant.front_row[0]) && (gold.front_side[0] == mutant.front_side[0])));
      assert ((gold.front != 2'd2) || ((gold.front_row[1] == mutant.front_row[1]) && (gold.front_side[1] == mutant.front_side[1])));
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_rows
    logic [5:0] distance;    // from the read pointer
    logic       live;

    assign distance = 6'(i) - gold.read_ptr;
    assign live = ({1'b0, distance} < gold.stored);

    always_comb begin
      if (started && live) begin
        assert (gold.u_queue.u_ram.mem[i] == mutant.u_queue.u_ram.mem[i]);
        assert (gold.side[i] == mutant.side[i]);
      end
    end
  end
`endif

endmodule
