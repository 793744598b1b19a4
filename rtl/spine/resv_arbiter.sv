// Reservation arbiter: picks up to two grants a cycle and reserves their byte ranges.
module resv_arbiter
  import rlc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // GRANT HEADS
  input  logic [LANES-1:0]              grant_valid,
  input  logic [LANES-1:0][31:0]        grant_data,
  output logic [LANES-1:0]              grant_take,

  // BEARER TABLE STATE
  input  logic [ABT_ENTRIES-1:0]        entry_valid,
  input  logic [ABT_ENTRIES-1:0][7:0]   entry_bearer,
  input  logic [ABT_ENTRIES-1:0][15:0]  entry_avail,
  input  logic [ABT_ENTRIES-1:0]        entry_flush,
  input  logic [ABT_ENTRIES-1:0][8:0]   entry_next_resv,
  input  logic                          install_valid,
  input  logic [7:0]                    install_bearer,
  input  logic [ABT_ENTRIES-1:0]        install_entry,

  // BEARER TABLE UPDATES
  output logic [ABT_ENTRIES-1:0]        avail_we,
  output logic [ABT_ENTRIES-1:0][15:0]  avail_wdata,
  output logic [ABT_ENTRIES-1:0][1:0]   resv_count,     // reservations made this cycle
  output logic [ABT_ENTRIES-1:0][1:0]   data_count,     // of those, the ones with L > 0
  output logic [ABT_ENTRIES-1:0]        entry_refs,     // entries in the pipeline, not to be evicted
  output logic [ABT_ENTRIES-1:0][LANES-1:0] resv_lanes, // lanes reserved for this cycle
  input  logic [LANES-1:0][4:0]         lane_held,      // places whose lane mask has the lane
  output logic                          fill_req,
  output logic [7:0]                    fill_bearer,

  // CREDIT AND FLUSH CLEAR
  input  logic                          credit_valid,
  input  logic [ABT_ENTRIES-1:0]        credit_entry,
  input  logic [15:0]                   credit_value,
  input  logic                          clear_valid,
  input  logic [ABT_ENTRIES-1:0]        clear_entry,

  // RESERVATIONS TO THE LANES
  output logic [LANES-1:0]              resv_valid,
  output logic [LANES-1:0][7:0]         resv_bearer,
  output logic [LANES-1:0][3:0]         resv_carrier,
  output logic [LANES-1:0][15:0]        resv_len,
  output logic [LANES-1:0][15:0]        resv_budget,
  output logic [LANES-1:0][7:0]         resv_num,
  output logic [LANES-1:0][8:0]         resv_age
);

  localparam int E = ABT_ENTRIES;

  logic [LANES-1:0] share_ok;
  logic [LANES-1:0] took;

  // REQUEST SELECT
  logic [LANES-1:0] offered;
  logic [1:0]       pointer;
  logic [3:0]       rotated;
  logic [1:0]       first_offset;
  logic [1:0]       second_offset;
  logic             first_found;
  logic             second_found;
  logic [1:0]       first_port;
  logic [1:0]       second_port;
  logic             lookup_advance;

  assign offered = grant_valid & share_ok;
  assign rotated = 4'((8'({offered, offered}) >> pointer));

  always_comb begin
    first_found = 1'b0;
    second_found = 1'b0;
    first_offset = 2'd0;
    second_offset = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (rotated[k]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_offset = 2'(k);
        end else if (!second_found) begin
          second_found = 1'b1;
          second_offset = 2'(k);
        end
      end
    end
  end

  assign first_port = pointer + first_offset;
  assign second_port = pointer + second_offset;

  always_comb begin
    grant_take = '0;
    if (lookup_advance && first_found) begin
      grant_take[first_port] = 1'b1;
    end
    if (lookup_advance && second_found) begin
      grant_take[second_port] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
    end else if (lookup_advance && second_found) begin
      pointer <= second_port + 2'd1;
    end else if (lookup_advance && first_found) begin
      pointer <= first_port + 2'd1;
    end
  end

  // LOOKUP STAGE
  logic        lookup_valid [2];
  logic [1:0]  lookup_port [2];
  logic [31:0] lookup_data [2];
  logic [E-1:0] lookup_match [2];
  logic        lookup_hit [2];
  logic        lookup_stall;
  logic [15:0] lookup_net [2];    // budget less the 8 bytes of worst-case header

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid[0] <= 1'b0;
      lookup_valid[1] <= 1'b0;
    end else if (lookup_advance) begin
      lookup_valid[0] <= first_found;
      lookup_valid[1] <= second_found;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_advance) begin
      lookup_port[0] <= first_port;
      lookup_port[1] <= second_port;
      lookup_data[0] <= grant_data[first_port];
      lookup_data[1] <= grant_data[second_port];
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_lookup
    // The entry being installed counts as a hit in its install cycle, which
    // saves a cycle on every miss.
    for (genvar e = 0; e < E; e++) begin : g_entry
      assign lookup_match[r][e] = (entry_valid[e] && (entry_bearer[e] == lookup_data[r][31:24]))
                               || (install_valid && install_entry[e] && (install_bearer == lookup_data[r][31:24]));
    end
    assign lookup_hit[r] = |lookup_match[r];
    assign lookup_net[r] = (lookup_data[r][19:4] > 16'd8) ? (lookup_data[r][19:4] - 16'd8) : 16'd0;
  end

  // A miss holds both requests until the fill has installed the bearer
  assign lookup_stall = (lookup_valid[0] && !lookup_hit[0]) || (lookup_valid[1] && !lookup_hit[1]);
  assign lookup_advance = !lookup_stall;
  assign fill_req = lookup_stall;
  assign fill_bearer = (lookup_valid[0] && !lookup_hit[0]) ? lookup_data[0][31:24] : lookup_data[1][31:24];

  // LOOP STAGE REGISTERS
  logic        loop_valid [2];
  logic [E-1:0] loop_entry [2];
  logic        loop_same;
  logic [15:0] loop_net [2];
  logic [16:0] loop_total;
  logic [1:0]  loop_port [2];
  logic [31:0] loop_data [2];
  logic        loop_net_zero [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_valid[0] <= 1'b0;
      loop_valid[1] <= 1'b0;
    end else begin
      loop_valid[0] <= lookup_valid[0] && !lookup_stall;
      loop_valid[1] <= lookup_valid[1] && !lookup_stall;
    end
  end

  always_ff @(posedge clk) begin
    loop_entry[0] <= lookup_match[0];
    loop_entry[1] <= lookup_match[1];
    loop_same <= lookup_valid[1] && (lookup_data[0][31:24] == lookup_data[1][31:24]);
    loop_net[0] <= lookup_net[0];
    loop_net[1] <= lookup_net[1];
    loop_net_zero[0] <= (lookup_net[0] == 16'd0);
    loop_net_zero[1] <= (lookup_net[1] == 16'd0);
    loop_total <= {1'b0, lookup_net[0]} + {1'b0, lookup_net[1]};
    loop_port[0] <= lookup_port[0];
    loop_port[1] <= lookup_port[1];
    loop_data[0] <= lookup_data[0];
    loop_data[1] <= lookup_data[1];
  end

  // LANE SHARE
  // Every grant in lookup or loop counts as a new holding, and so does every
  // grant taken in the cycle before, which only the registered take shows.
  // The pool keeps room for two grants in the cycle where the check is used.
  logic [LANES-1:0][5:0] expected;
  logic [LANES-1:0][5:0] charged;
  logic [7:0]            share_sum;
  logic [LANES-1:0]      under_one_q;     // under the guarantee after one more grant
  logic [LANES-1:0]      under_two_q;     // the same after two
  logic [LANES-1:0]      over_q;          // a further grant raises the sum
  logic                  fit_two_q;
  logic                  fit_three_q;
  logic                  fit_four_q;
  logic [2:0]            raised;
  logic                  pool_ok;

  always_comb begin
    share_sum = '0;
    for (int p = 0; p < LANES; p++) begin
      expected[p] = {1'b0, lane_held[p]};
      for (int r = 0; r < 2; r++) begin
        expected[p] = expected[p] + {5'd0, lookup_valid[r] && (lookup_port[r] == 2'(p))}
                                  + {5'd0, loop_valid[r] && (loop_port[r] == 2'(p))};
      end
      charged[p] = (expected[p] < 6'(ABT_SHARE)) ? 6'(ABT_SHARE) : expected[p];
      share_sum = share_sum + {2'd0, charged[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      took <= '0;
      under_one_q <= '0;
      under_two_q <= '0;
      over_q <= '0;
      fit_two_q <= 1'b0;
      fit_three_q <= 1'b0;
      fit_four_q <= 1'b0;
    end else begin
      took <= grant_take;
      for (int p = 0; p < LANES; p++) begin
        under_one_q[p] <= (expected[p] + 6'd1 <= 6'(ABT_SHARE));
        under_two_q[p] <= (expected[p] + 6'd2 <= 6'(ABT_SHARE));
        over_q[p] <= (expected[p] >= 6'(ABT_SHARE));
      end
      fit_two_q <= (share_sum + 8'd2 <= 8'(ABT_POOL));
      fit_three_q <= (share_sum + 8'd3 <= 8'(ABT_POOL));
      fit_four_q <= (share_sum + 8'd4 <= 8'(ABT_POOL));
    end
  end

  always_comb begin
    raised = '0;
    for (int p = 0; p < LANES; p++) begin
      raised = raised + {2'd0, took[p] && over_q[p]};
    end
    if (raised == 3'd0) begin
      pool_ok = fit_two_q;
    end else if (raised == 3'd1) begin
      pool_ok = fit_three_q;
    end else begin
      pool_ok = fit_four_q;
    end
    for (int p = 0; p < LANES; p++) begin
      share_ok[p] = pool_ok || (took[p] ? under_two_q[p] : under_one_q[p]);
    end
  end

  for (genvar e = 0; e < E; e++) begin : g_refs
    assign entry_refs[e] = (lookup_valid[0] && lookup_match[0][e])
                        || (lookup_valid[1] && lookup_match[1][e])
                        || (loop_valid[0] && loop_entry[0][e])
                        || (loop_valid[1] && loop_entry[1][e]);
  end

  // Both requests' net budgets are subtracted from the credit a cycle
  // early, so the loop itself only needs one adder after the table mux.
  logic [17:0] credit_less [2];
  logic [16:0] first_take;

  assign first_take = loop_same ? loop_total : {1'b0, loop_net[0]};
  assign credit_less[0] = {2'b00, credit_value} - {1'b0, first_take};
  assign credit_less[1] = {2'b00, credit_value} - {2'b00, loop_net[1]};

  // TABLE READ
  logic [15:0] avail_read [2];
  logic        flush_read [2];
  logic [8:0]  number_read [2];
  logic [15:0] credit_avail;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      avail_read[r] = '0;
      flush_read[r] = 1'b0;
      number_read[r] = '0;
      for (int e = 0; e < E; e++) begin
        avail_read[r] = avail_read[r] | (entry_avail[e] & {16{loop_entry[r][e]}});
        flush_read[r] = flush_read[r] | (entry_flush[e] & loop_entry[r][e]);
        number_read[r] = number_read[r] | (entry_next_resv[e] & {9{loop_entry[r][e]}});
      end
    end
    credit_avail = '0;
    for (int e = 0; e < E; e++) begin
      credit_avail = credit_avail | (entry_avail[e] & {16{credit_entry[e]}});
    end
  end

  // RESERVATION LOOP
  logic [17:0] after_first;       // avail less the first net budget
  logic [17:0] after_both;        // avail less both, same bearer
  logic [17:0] after_second;      // second bearer's avail less its net budget
  logic [15:0] length [2];
  logic [15:0] remain [2];
  logic [15:0] remain_credit [2];
  logic [17:0] sum_credit [2];
  logic        write_req [2];
  logic        credit_on [2];
  logic [15:0] credit_sum;
  logic        length_nonzero [2];
  logic        short_first;        // the first written entry ends at zero

  assign short_first = loop_same ? after_both[17] : after_first[17];
  assign after_first = {2'b00, avail_read[0]} - {2'b00, loop_net[0]};
  assign after_both = {2'b00, avail_read[0]} - {1'b0, loop_total};
  assign after_second = {2'b00, avail_read[1]} - {2'b00, loop_net[1]};

  always_comb begin
    // first request
    if (flush_read[0]) begin
      length[0] = '0;
    end else if (!after_first[17]) begin
      length[0] = loop_net[0];
    end else begin
      length[0] = avail_read[0];
    end

    // second request
    if (flush_read[1]) begin
      length[1] = '0;
    end else if (loop_same) begin
      if (after_first[17]) begin
        length[1] = '0;
      end else if (!after_both[17]) begin
        length[1] = loop_net[1];
      end else begin
        length[1] = after_first[15:0];
      end
    end else if (!after_second[17]) begin
      length[1] = loop_net[1];
    end else begin
      length[1] = avail_read[1];
    end

    // avail left on each written entry, without and with the credit
    if (loop_same) begin
      remain[0] = after_both[17] ? 16'd0 : after_both[15:0];
    end else begin
      remain[0] = after_first[17] ? 16'd0 : after_first[15:0];
    end
    remain[1] = after_second[17] ? 16'd0 : after_second[15:0];
    sum_credit[0] = {2'b00, avail_read[0]} + credit_less[0];
    sum_credit[1] = {2'b00, avail_read[1]} + credit_less[1];
    remain_credit[0] = short_first ? credit_value : sum_credit[0][15:0];
    remain_credit[1] = after_second[17] ? credit_value : sum_credit[1][15:0];
  end

  assign write_req[0] = loop_valid[0] && !flush_read[0];
  assign write_req[1] = loop_valid[1] && !flush_read[1] && !loop_same;
  assign credit_on[0] = credit_valid && write_req[0] && ((credit_entry & loop_entry[0]) != '0);
  assign credit_on[1] = credit_valid && write_req[1] && ((credit_entry & loop_entry[1]) != '0);
  assign credit_sum = credit_avail + credit_value;
  assign length_nonzero[0] = !flush_read[0] && !loop_net_zero[0] && (avail_read[0] != 16'd0);
  assign length_nonzero[1] = loop_same ? (!flush_read[1] && !loop_net_zero[1] && !after_first[17] && (after_first[15:0] != 16'd0))
                                       : (!flush_read[1] && !loop_net_zero[1] && (avail_read[1] != 16'd0));

  // ENTRY WRITES
  always_comb begin
    for (int e = 0; e < E; e++) begin
      avail_we[e] = 1'b0;
      avail_wdata[e] = '0;
      if (clear_valid && clear_entry[e]) begin
        avail_we[e] = 1'b1;
        avail_wdata[e] = (credit_valid && credit_entry[e]) ? credit_value : 16'd0;
      end else if (write_req[0] && loop_entry[0][e]) begin
        avail_we[e] = 1'b1;
        avail_wdata[e] = credit_on[0] ? remain_credit[0] : remain[0];
      end else if (write_req[1] && loop_entry[1][e]) begin
        avail_we[e] = 1'b1;
        avail_wdata[e] = credit_on[1] ? remain_credit[1] : remain[1];
      end else if (credit_valid && credit_entry[e]) begin
        avail_we[e] = 1'b1;
        avail_wdata[e] = credit_sum;
      end
      resv_count[e] = 2'({1'b0, loop_valid[0] && loop_entry[0][e]} + {1'b0, loop_valid[1] && loop_entry[1][e]});
      data_count[e] = 2'({1'b0, loop_valid[0] && loop_entry[0][e] && length_nonzero[0]}
                       + {1'b0, loop_valid[1] && loop_entry[1][e] && length_nonzero[1]});
      for (int p = 0; p < LANES; p++) begin
        resv_lanes[e][p] = (loop_valid[0] && loop_entry[0][e] && (loop_port[0] == 2'(p)))
                        || (loop_valid[1] && loop_entry[1][e] && (loop_port[1] == 2'(p)));
      end
    end
  end

  // AGE AND RESERVATION NUMBERS
  logic [8:0] age;
  logic [8:0] number [2];

  assign number[0] = number_read[0];
  assign number[1] = loop_same ? (number_read[0] + 9'd1) : number_read[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= '0;
    end else begin
      age <= age + {8'd0, loop_valid[0]} + {8'd0, loop_valid[1]};
    end
  end

  // RESERVATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resv_valid <= '0;
    end else begin
      for (int p = 0; p < LANES; p++) begin
        resv_valid[p] <= (loop_valid[0] && (loop_port[0] == 2'(p)))
                      || (loop_valid[1] && (loop_port[1] == 2'(p)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      if (loop_valid[1] && (loop_port[1] == 2'(p))) begin
        resv_bearer[p] <= loop_data[1][31:24];
        resv_carrier[p] <= loop_data[1][23:20];
        resv_budget[p] <= loop_data[1][19:4];
        resv_len[p] <= length[1];
        resv_num[p] <= number[1][7:0];
        resv_age[p] <= age + {8'd0, loop_valid[0]};
      end else if (loop_valid[0] && (loop_port[0] == 2'(p))) begin
        resv_bearer[p] <= loop_data[0][31:24];
        resv_carrier[p] <= loop_data[0][23:20];
        resv_budget[p] <= loop_data[0][19:4];
        resv_len[p] <= length[0];
        resv_num[p] <= number[0][7:0];
        resv_age[p] <= age;
      end
    end
  end

  logic unused_reserved;
  assign unused_reserved = ^{loop_data[0][3:0], loop_data[1][3:0], number[1][8], number[0][8],
                            after_first[16], after_both[16], after_second[16]};

endmodule
