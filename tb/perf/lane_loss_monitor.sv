// Lost output cycles of each lane in the bench's window, by cause.
`define LOSS_SEG rlc_array_tb.dut.u_segmenter
`define LOSS_ARB rlc_array_tb.dut.u_bank_arb

module lane_loss_monitor (
  input logic clk
);

  import lane_loss_pkg::*;

  localparam int LANES = rlc_pkg::LANES;
  localparam int E = rlc_pkg::ABT_ENTRIES;

  // WINDOW
  // The bench counts a cycle at the edge that ends it, from queues it updated
  // at the edge before. Sampling them half a cycle later gives the same flag.
  logic in_window;
  int   beat_delay;
  int   seed;

  initial begin
    in_window = 1'b0;
    beat_delay = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("loss_delay=%d", beat_delay));
    if (beat_delay < 0 || beat_delay > 16) begin
      $fatal(1, "loss monitor: +loss_delay=%0d is outside 0 to 16", beat_delay);
    end
  end

  always @(negedge clk) begin
    logic all_busy;
    all_busy = 1'b1;
    for (int p = 0; p < LANES; p++) begin
      if (rlc_array_tb.lane_q[p].size() == 0 && !rlc_array_tb.ps_in_grant[p]) begin
        all_busy = 1'b0;
      end
    end
    in_window <= rlc_array_tb.measure_on && all_busy;
  end

  // RESERVATIONS ON THEIR WAY
  // Grant port p feeds lane p, so the counts tell where a lane's next
  // reservation is while its queue head is empty.
  longint taken [LANES];
  longint reserved [LANES];
  longint popped [LANES];

  initial begin
    for (int p = 0; p < LANES; p++) begin
      taken[p] = 0;
      reserved[p] = 0;
      popped[p] = 0;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      if (rlc_array_tb.dut.grant_valid[p] && rlc_array_tb.dut.grant_ready[p]) begin
        taken[p] <= taken[p] + 1;
      end
      if (rlc_array_tb.dut.resv_valid[p]) begin
        reserved[p] <= reserved[p] + 1;
      end
      if (rlc_array_tb.dut.head_pop[p]) begin
        popped[p] <= popped[p] + 1;
      end
    end
  end

  // SEGMENTER SIDE
  // Precedence: the lane's own running range, then its queue head from the
  // reservation outward, then the segmenter's other work.
  logic [LANES-1:0][4:0] spine_cause;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      logic       ready;
      logic [8:0] serve;
      logic [2:0] queued;
      logic [4:0] need;
      ready = 1'b0;
      serve = '0;
      queued = '0;
      for (int e = 0; e < E; e++) begin
        if (`LOSS_SEG.head_match[p][e]) begin
          ready = `LOSS_SEG.entry_loaded[e] && (`LOSS_SEG.entry_walk[e] == 7'd0);
          serve = `LOSS_SEG.entry_next_serve[e];
          queued = `LOSS_SEG.entry_tail[e] - `LOSS_SEG.entry_cursor[e];
        end
      end
      if (queued == 3'd0) begin
        need = 5'd1;
      end else if (5'(queued) > 5'(rlc_pkg::LANE_JOBS)) begin
        need = 5'(rlc_pkg::LANE_JOBS);
      end else begin
        need = 5'(queued);
      end

      if (`LOSS_SEG.sent[p]) begin
        spine_cause[p] = CAUSE_BEAT;
      end else if ((`LOSS_SEG.mode == 2'd1) && (`LOSS_SEG.x_lane == 2'(p))) begin
        if (`LOSS_SEG.credits[p] == 5'd0) begin
          spine_cause[p] = CAUSE_CREDIT;
        end else if (!`LOSS_SEG.retire_ready) begin
          spine_cause[p] = CAUSE_RETIRE;
        end else begin
          spine_cause[p] = CAUSE_DESC;
        end
      end else if (!`LOSS_SEG.hq_valid[p] && (taken[p] != reserved[p])) begin
        spine_cause[p] = CAUSE_GRANT;
      end else if (!`LOSS_SEG.hq_valid[p] && (reserved[p] != popped[p])) begin
        spine_cause[p] = CAUSE_QUEUE;
      end else if (!`LOSS_SEG.hq_valid[p] && rlc_array_tb.dut.grant_valid[p]) begin
        spine_cause[p] = CAUSE_PORT;
      end else if (!`LOSS_SEG.hq_valid[p]) begin
        spine_cause[p] = CAUSE_EMPTY;
      end else if (`LOSS_SEG.shadow[p] != 2'd0) begin
        spine_cause[p] = CAUSE_START;
      end else if (`LOSS_SEG.head_match[p] == '0) begin
        spine_cause[p] = CAUSE_MISS;
      end else if (serve[7:0] != `LOSS_SEG.hq_num[p]) begin
        spine_cause[p] = CAUSE_ORDER;
      end else if (`LOSS_SEG.hq_data[p] && !ready) begin
        spine_cause[p] = CAUSE_LOAD;
      end else if (`LOSS_SEG.credits[p] < need) begin
        spine_cause[p] = CAUSE_CREDIT;
      end else if (`LOSS_SEG.pick[p]) begin
        spine_cause[p] = CAUSE_START;
      end else if (`LOSS_SEG.mode != 2'd0 || `LOSS_SEG.n_valid || `LOSS_SEG.pick != '0) begin
        spine_cause[p] = CAUSE_BUSY;
      end else begin
        spine_cause[p] = CAUSE_START;
      end
    end
  end

  // LANES
  logic [LANES-1:0] ingress_blocks;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      ingress_blocks[p] = `LOSS_ARB.ingress_first && `LOSS_ARB.wr_req
                          && (`LOSS_ARB.wr_bank == `LOSS_ARB.rd_req_beat[p]);
    end
  end

`define LOSS_PROBE(n) \
  lane_loss_probe u_probe``n ( \
    .clk            (clk), \
    .in_window      (in_window), \
    .beat_delay     (beat_delay), \
    .request_req    (rlc_array_tb.dut.u_lane``n.u_read_engine.request.req), \
    .request_gap    (rlc_array_tb.dut.u_lane``n.u_read_engine.request.gap), \
    .request_ready  (rlc_array_tb.dut.u_lane``n.u_read_engine.rd_req_ready), \
    .stop           (rlc_array_tb.dut.u_lane``n.u_read_engine.stop), \
    .busy           (rlc_array_tb.dut.u_lane``n.u_read_engine.state.busy), \
    .pos_known      (rlc_array_tb.dut.u_lane``n.u_read_engine.state.pos_known), \
    .link_have      (rlc_array_tb.dut.u_lane``n.u_read_engine.state.link_have), \
    .gap_due        (rlc_array_tb.dut.u_lane``n.u_read_engine.state.requests_done \
                     && rlc_array_tb.dut.u_lane``n.u_read_engine.state.flush), \
    .issue_valid    (rlc_array_tb.dut.u_lane``n.u_read_engine.issue_valid), \
    .beat_data      (rlc_array_tb.dut.u_lane``n.u_header_gen.beat_data), \
    .beat_gap       (rlc_array_tb.dut.u_lane``n.u_header_gen.beat_gap), \
    .emit           (rlc_array_tb.dut.u_lane``n.u_header_gen.emit), \
    .pdu_valid      (rlc_array_tb.dut.u_lane``n.pdu_valid), \
    .pdu_ready      (rlc_array_tb.dut.u_lane``n.pdu_ready), \
    .ingress_blocks (ingress_blocks[n]), \
    .spine_cause    (spine_cause[n]) \
  );

  `LOSS_PROBE(0)
  `LOSS_PROBE(1)
  `LOSS_PROBE(2)
  `LOSS_PROBE(3)

  // TABLE
  function automatic string row(string lane, longint cycles, longint beats, longint lost [CAUSES]);
    string text;
    text = $sformatf("LOSS %-5s %7d %7d", lane, cycles, beats);
    for (int c = 1; c < CAUSES; c++) begin
      text = {text, $sformatf(" %7d", lost[c])};
    end
    return text;
  endfunction

  final begin
    string  header;
    longint cycles [LANES];
    longint beats [LANES];
    longint lost [LANES][CAUSES];
    longint slips [LANES];
    longint total_cycles;
    longint total_beats;
    longint total_lost [CAUSES];
    longint total_slips;
    longint lost_sum;
    bit     good;

    cycles[0] = u_probe0.cycles;
    cycles[1] = u_probe1.cycles;
    cycles[2] = u_probe2.cycles;
    cycles[3] = u_probe3.cycles;
    beats[0] = u_probe0.beats;
    beats[1] = u_probe1.beats;
    beats[2] = u_probe2.beats;
    beats[3] = u_probe3.beats;
    slips[0] = u_probe0.slips;
    slips[1] = u_probe1.slips;
    slips[2] = u_probe2.slips;
    slips[3] = u_probe3.slips;
    for (int c = 0; c < CAUSES; c++) begin
      lost[0][c] = u_probe0.lost[c];
      lost[1][c] = u_probe1.lost[c];
      lost[2][c] = u_probe2.lost[c];
      lost[3][c] = u_probe3.lost[c];
    end

    header = "LOSS lane   cycles   beats";
    for (int c = 1; c < CAUSES; c++) begin
      header = {header, $sformatf(" %7s", CAUSE_NAME[c])};
    end
    $display("LOSS test %s seed %0d beat delay %0d (lane 0)", rlc_array_tb.test_name, seed, u_probe0.delay);
    $display("%s", header);

    total_cycles = 0;
    total_beats = 0;
    total_slips = 0;
    for (int c = 0; c < CAUSES; c++) begin
      total_lost[c] = 0;
    end
    good = 1'b1;
    for (int p = 0; p < LANES; p++) begin
      $display("%s", row($sformatf("%0d", p), cycles[p], beats[p], lost[p]));
      lost_sum = beats[p];
      for (int c = 1; c < CAUSES; c++) begin
        lost_sum += lost[p][c];
        total_lost[c] += lost[p][c];
      end
      if (lost_sum != cycles[p]) begin
        good = 1'b0;
      end
      if (cycles[p] != rlc_array_tb.win_cycles) begin
        good = 1'b0;
      end
      total_cycles += cycles[p];
      total_beats += beats[p];
      total_slips += slips[p];
    end
    $display("%s", row("all", total_cycles, total_beats, total_lost));

    // The columns must add up to the bench's own window and beats, and every
    // beat and every charged cycle must match the slot trace.
    if (total_beats != rlc_array_tb.win_beats || total_slips != 0 || total_lost[CAUSE_OTHER] != 0) begin
      good = 1'b0;
    end
    $display("LOSS CHECK %s: window %0d against the bench's %0d, beats %0d against %0d, %0d unpredicted beats, %0d other",
             good ? "PASS" : "FAIL", total_cycles / LANES, rlc_array_tb.win_cycles, total_beats,
             rlc_array_tb.win_beats, total_slips, total_lost[CAUSE_OTHER]);
  end

endmodule

bind rlc_array_tb lane_loss_monitor u_loss_monitor (.clk(clk));
