// Directed run of the array that parks a bearer holding 64 reservations in lane 0 and fills it again.
`timescale 1ns/1ps

module abt_park_reach_tb;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // DUT
  logic        grant_valid [4];
  logic        grant_ready [4];
  logic [31:0] grant_data [4];
  logic        pdu_ready [4];
  logic        sdu_tvalid = 1'b0;
  logic        sdu_tready;
  logic [7:0]  sdu_tuser = 8'd0;
  logic [15:0] ring_out;
  logic [15:0] scan_out;

  rlc_array dut (
    .clk, .rst_n, .ring_clk, .ring_rst_n,
    .grant0_valid (grant_valid[0]), .grant0_ready (grant_ready[0]), .grant0_data (grant_data[0]),
    .grant1_valid (grant_valid[1]), .grant1_ready (grant_ready[1]), .grant1_data (grant_data[1]),
    .grant2_valid (grant_valid[2]), .grant2_ready (grant_ready[2]), .grant2_data (grant_data[2]),
    .grant3_valid (grant_valid[3]), .grant3_ready (grant_ready[3]), .grant3_data (grant_data[3]),
    .sdu_tvalid, .sdu_tready, .sdu_tdata ({8{16'h5a5a}}), .sdu_tkeep (16'hffff), .sdu_tlast (1'b1), .sdu_tuser,
    .pdu0_valid (), .pdu0_ready (pdu_ready[0]), .pdu0_data (), .pdu0_be (), .pdu0_first (), .pdu0_last (),
    .pdu0_eog (), .pdu0_carrier (), .pdu0_pad (),
    .pdu1_valid (), .pdu1_ready (pdu_ready[1]), .pdu1_data (), .pdu1_be (), .pdu1_first (), .pdu1_last (),
    .pdu1_eog (), .pdu1_carrier (), .pdu1_pad (),
    .pdu2_valid (), .pdu2_ready (pdu_ready[2]), .pdu2_data (), .pdu2_be (), .pdu2_first (), .pdu2_last (),
    .pdu2_eog (), .pdu2_carrier (), .pdu2_pad (),
    .pdu3_valid (), .pdu3_ready (pdu_ready[3]), .pdu3_data (), .pdu3_be (), .pdu3_first (), .pdu3_last (),
    .pdu3_eog (), .pdu3_carrier (), .pdu3_pad (),
    .ring_in (16'h0000), .ring_out, .scan_en (1'b0), .test_mode (1'b0), .scan_in (16'h0000), .scan_out
  );

  // GRANT PORTS
  // Each port offers its list in order, a grant from its cycle on, and holds it until it is taken.
  int grant_bearer [4][$];
  int grant_cycle [4][$];
  int cycle = 0;
  int start = -1;        // first cycle with the ports ready after the sweep

  task automatic offer(int port, int bearer, int from);
    grant_bearer[port].push_back(bearer);
    grant_cycle[port].push_back(from);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int p = 0; p < 4; p++) begin
      if (grant_valid[p] && grant_ready[p]) begin
        void'(grant_bearer[p].pop_front());
        void'(grant_cycle[p].pop_front());
      end
    end
  end

  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      grant_valid[p] = (start >= 0) && (grant_bearer[p].size() != 0) && (cycle >= start + grant_cycle[p][0]);
      grant_data[p] = (grant_bearer[p].size() != 0) ? {8'(grant_bearer[p][0]), 4'd0, 16'd100, 4'd0} : 32'd0;
    end
  end

  // INGRESS
  // One single-beat SDU of bearer 41, so that ingress asks for a fill that no share holds back.
  localparam int SDU_AT = 386;

  always @(posedge clk) begin
    if (sdu_tvalid && sdu_tready) begin
      sdu_tvalid <= 1'b0;
    end else if (start >= 0 && cycle == start + SDU_AT) begin
      sdu_tvalid <= 1'b1;
      sdu_tuser <= 8'd41;
    end
  end

  // PARKING AND FILLS OF BEARER 1
  int parked_count = -1;
  int filled_count = -1;

  always @(posedge clk) begin
    if (rst_n && dut.u_abt.park_write && dut.u_abt.victim_bearer == 8'd1) begin
      parked_count <= dut.u_abt.victim_lanes[0];
      $display("cycle %0d: bearer 1 parked, lane counts %0d %0d %0d %0d, head register valid %b", cycle,
               dut.u_abt.victim_lanes[0], dut.u_abt.victim_lanes[1], dut.u_abt.victim_lanes[2],
               dut.u_abt.victim_lanes[3], dut.u_segmenter.hq_valid[0]);
    end
    if (rst_n && dut.u_abt.install && dut.u_abt.fill_bearer == 8'd1 && dut.u_abt.fill_parked) begin
      filled_count <= dut.u_abt.fill_lanes[0];
      $display("cycle %0d: bearer 1 filled from its slot, lane 0 count %0d", cycle, dut.u_abt.fill_lanes[0]);
    end
  end

  // STIMULUS
  // Lanes 1 to 3 never take a beat, so each uses up its job credits on bearers 6, 11 and 16 and
  // keeps every later reservation. Bearer 1 is installed first, in entry 0, and then streams 80
  // grants into lane 0. The table is full when the stream ends: bearer 1, eleven bearers held by
  // lanes 1 to 3, bearers 5, 10 and 14, and the free entry, which bearer 41 takes. Bearers 5, 10 and
  // 14 are granted again and bearer 40 misses, so its fill finds every entry held.
  initial begin
    for (int p = 0; p < 4; p++) begin
      grant_valid[p] = 1'b0;
      grant_data[p] = '0;
    end
    pdu_ready[0] = 1'b1;
    pdu_ready[1] = 1'b0;
    pdu_ready[2] = 1'b0;
    pdu_ready[3] = 1'b0;

    offer(0, 1, 0);

    for (int b = 2; b <= 6; b++) offer(1, b, 20);
    for (int b = 7; b <= 11; b++) offer(2, b, 20);
    offer(3, 12, 20);
    offer(3, 13, 20);
    offer(3, 14, 20);
    offer(3, 16, 20);
    for (int k = 0; k < 15; k++) begin
      offer(1, 6, 20);
      offer(2, 11, 20);
      offer(3, 16, 20);
    end

    for (int b = 2; b <= 4; b++) offer(1, b, 220);
    for (int b = 7; b <= 9; b++) offer(2, b, 220);
    offer(3, 12, 220);
    offer(3, 13, 220);

    for (int k = 0; k < 80; k++) offer(0, 1, 320);
    offer(1, 5, 386);
    offer(2, 10, 386);
    offer(3, 40, 386);
    offer(1, 14, 386);

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    wait (grant_ready[0]);
    @(negedge clk);
    start = cycle;
    repeat (3000) @(posedge clk);

    if (parked_count < 64 || filled_count < 0) begin
      $fatal(1, "NOT REACHED: bearer 1 parked with lane 0 count %0d, filled again with %0d", parked_count, filled_count);
    end
    $display("REACHED: bearer 1 parked with lane 0 count %0d, filled again with %0d", parked_count, filled_count);
    $finish;
  end

endmodule
