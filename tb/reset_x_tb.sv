`timescale 1ns/1ps

module reset_x_tb;

  localparam int MIN_RESET = 4;      // edges of its own clock from a reset's fall to defined outputs
  localparam real RESET_NS = 40.0;   // both resets low, 40 clk and 8 ring_clk cycles
  localparam int SWEEP = 256;        // cycles after the release with ready still low
  localparam int READY_BY = 272;     // cycles after the release by which every ready is high
  localparam int RUN = 400;          // cycles run after the release
  localparam int SHOWN = 20;         // misses printed

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 clk = ~clk;

  // The ring clock is offset so that its edges never meet those of clk.
  initial begin
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // DUT
  logic         rst_n;
  logic         ring_rst_n;
  logic [3:0]   grant_valid = '0;
  logic [31:0]  grant_data = '0;
  logic [3:0]   grant_ready;
  logic         sdu_tvalid = 1'b0;
  logic         sdu_tready;
  logic [127:0] sdu_tdata = '0;
  logic [15:0]  sdu_tkeep = '0;
  logic         sdu_tlast = 1'b0;
  logic [7:0]   sdu_tuser = '0;
  logic [3:0]   pdu_ready = '1;
  logic [3:0]   pdu_valid;
  logic [3:0]   pdu_first;
  logic [3:0]   pdu_last;
  logic [3:0]   pdu_eog;
  logic [15:0]  pdu_be [4];
  logic [127:0] pdu_data [4];
  logic [3:0]   pdu_carrier [4];
  logic [15:0]  pdu_pad [4];
  logic [15:0]  ring_in = '0;
  logic [15:0]  ring_out;
  logic [15:0]  scan_out;

  rlc_array dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .grant0_valid(grant_valid[0]), .grant0_ready(grant_ready[0]), .grant0_data(grant_data),
    .grant1_valid(grant_valid[1]), .grant1_ready(grant_ready[1]), .grant1_data(grant_data),
    .grant2_valid(grant_valid[2]), .grant2_ready(grant_ready[2]), .grant2_data(grant_data),
    .grant3_valid(grant_valid[3]), .grant3_ready(grant_ready[3]), .grant3_data(grant_data),
    .sdu_tvalid(sdu_tvalid), .sdu_tready(sdu_tready), .sdu_tdata(sdu_tdata),
    .sdu_tkeep(sdu_tkeep), .sdu_tlast(sdu_tlast), .sdu_tuser(sdu_tuser),
    .pdu0_valid(pdu_valid[0]), .pdu0_ready(pdu_ready[0]), .pdu0_data(pdu_data[0]), .pdu0_be(pdu_be[0]),
    .pdu0_first(pdu_first[0]), .pdu0_last(pdu_last[0]), .pdu0_eog(pdu_eog[0]),
    .pdu0_carrier(pdu_carrier[0]), .pdu0_pad(pdu_pad[0]),
    .pdu1_valid(pdu_valid[1]), .pdu1_ready(pdu_ready[1]), .pdu1_data(pdu_data[1]), .pdu1_be(pdu_be[1]),
    .pdu1_first(pdu_first[1]), .pdu1_last(pdu_last[1]), .pdu1_eog(pdu_eog[1]),
    .pdu1_carrier(pdu_carrier[1]), .pdu1_pad(pdu_pad[1]),
    .pdu2_valid(pdu_valid[2]), .pdu2_ready(pdu_ready[2]), .pdu2_data(pdu_data[2]), .pdu2_be(pdu_be[2]),
    .pdu2_first(pdu_first[2]), .pdu2_last(pdu_last[2]), .pdu2_eog(pdu_eog[2]),
    .pdu2_carrier(pdu_carrier[2]), .pdu2_pad(pdu_pad[2]),
    .pdu3_valid(pdu_valid[3]), .pdu3_ready(pdu_ready[3]), .pdu3_data(pdu_data[3]), .pdu3_be(pdu_be[3]),
    .pdu3_first(pdu_first[3]), .pdu3_last(pdu_last[3]), .pdu3_eog(pdu_eog[3]),
    .pdu3_carrier(pdu_carrier[3]), .pdu3_pad(pdu_pad[3]),
    .ring_in(ring_in), .ring_out(ring_out),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'h0000), .scan_out(scan_out)
  );

  // MISSES
  int misses = 0;
  bit check_scan = 1'b1;

  function automatic void miss(string clock, longint edge_count, string message);
    misses++;
    if (misses <= SHOWN)
      $display("RESET X MISS %s edge %0d: %s", clock, edge_count, message);
  endfunction

  // EDGE COUNTS
  longint core_edge = 0;
  longint ring_edge = 0;
  longint core_fall = -1;
  longint ring_fall = -1;
  longint core_rise = -1;
  longint ready_at = -1;

  always @(posedge clk) core_edge <= core_edge + 1;
  always @(posedge ring_clk) ring_edge <= ring_edge + 1;

  // CLK DOMAIN
  // Outputs are sampled on the falling edge, half a cycle after they change.
  always @(negedge clk) begin
    longint since_rise;
    if (core_fall >= 0 && core_edge - core_fall >= MIN_RESET) begin
      since_rise = (core_rise >= 0) ? core_edge - core_rise : -1;
      for (int p = 0; p < 4; p++) begin
        if ($isunknown({pdu_valid[p], pdu_first[p], pdu_last[p], pdu_eog[p], pdu_be[p]}))
          miss("clk", core_edge, $sformatf("pdu%0d valid %b first %b last %b eog %b be %h", p, pdu_valid[p],
                                           pdu_first[p], pdu_last[p], pdu_eog[p], pdu_be[p]));
        else if (pdu_valid[p])
          miss("clk", core_edge, $sformatf("pdu%0d_valid is high with no grant", p));
      end
      if ($isunknown({grant_ready, sdu_tready}))
        miss("clk", core_edge, $sformatf("grant ready %b, sdu_tready %b", grant_ready, sdu_tready));
      else if ((since_rise < 0 || since_rise <= SWEEP) && (grant_ready != 4'b0000 || sdu_tready))
        miss("clk", core_edge, $sformatf("ready during reset or sweep: grant %b, sdu_tready %b", grant_ready,
                                         sdu_tready));
      else if (since_rise >= READY_BY && (grant_ready != 4'b1111 || !sdu_tready))
        miss("clk", core_edge, $sformatf("ready still low %0d cycles after the release: grant %b, sdu_tready %b",
                                         since_rise, grant_ready, sdu_tready));
      if (ready_at < 0 && grant_ready === 4'b1111 && sdu_tready === 1'b1)
        ready_at = since_rise;
      if (check_scan && $isunknown(scan_out))
        miss("clk", core_edge, $sformatf("scan_out %h", scan_out));
    end
  end

  // RING_CLK DOMAIN
  always @(negedge ring_clk) begin
    if (ring_fall >= 0 && ring_edge - ring_fall >= MIN_RESET) begin
      if ($isunknown(ring_out))
        miss("ring_clk", ring_edge, $sformatf("ring_out %h", ring_out));
      else if (ring_out[15])
        miss("ring_clk", ring_edge, $sformatf("ring_out %h is not idle", ring_out));
    end
  end

  // SEQUENCE
  initial begin
    if ($test$plusargs("no_scan_check"))
      check_scan = 1'b0;
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_fall = core_edge;
    ring_fall = ring_edge;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_rise = core_edge;
    repeat (RUN) @(posedge clk);
    @(negedge clk);
    if (misses > 0)
      $error("RESET X FAIL: %0d misses", misses);
    else
      $display("RESET X PASS: outputs defined from edge %0d of each reset, every ready high %0d cycles after the release",
               MIN_RESET, ready_at);
    $finish;
  end

endmodule
