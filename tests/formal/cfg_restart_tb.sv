// Directed run of the array: a core reset as a read command completes, then a configure and a read.
`timescale 1ns/1ps

module cfg_restart_tb;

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
  logic [15:0] ring_in = 16'h0000;
  logic [15:0] ring_out;
  logic [15:0] scan_out;

  rlc_array dut (
    .clk, .rst_n, .ring_clk, .ring_rst_n,
    .grant0_valid (1'b0), .grant0_ready (), .grant0_data (32'd0),
    .grant1_valid (1'b0), .grant1_ready (), .grant1_data (32'd0),
    .grant2_valid (1'b0), .grant2_ready (), .grant2_data (32'd0),
    .grant3_valid (1'b0), .grant3_ready (), .grant3_data (32'd0),
    .sdu_tvalid (1'b0), .sdu_tready (), .sdu_tdata ('0), .sdu_tkeep (16'd0), .sdu_tlast (1'b0),
    .sdu_tuser (8'd0),
    .pdu0_valid (), .pdu0_ready (1'b1), .pdu0_data (), .pdu0_be (), .pdu0_first (), .pdu0_last (),
    .pdu0_eog (), .pdu0_carrier (), .pdu0_pad (),
    .pdu1_valid (), .pdu1_ready (1'b1), .pdu1_data (), .pdu1_be (), .pdu1_first (), .pdu1_last (),
    .pdu1_eog (), .pdu1_carrier (), .pdu1_pad (),
    .pdu2_valid (), .pdu2_ready (1'b1), .pdu2_data (), .pdu2_be (), .pdu2_first (), .pdu2_last (),
    .pdu2_eog (), .pdu2_carrier (), .pdu2_pad (),
    .pdu3_valid (), .pdu3_ready (1'b1), .pdu3_data (), .pdu3_be (), .pdu3_first (), .pdu3_last (),
    .pdu3_eog (), .pdu3_carrier (), .pdu3_pad (),
    .ring_in, .ring_out, .scan_en (1'b0), .test_mode (1'b0), .scan_in (16'h0000), .scan_out
  );

  // RING ACCESS
  // Words go in on the falling ring edge. A read's data word comes back five ring cycles later,
  // behind its command with the hops field at 3.
  task automatic ring_write(logic [10:0] address, logic [15:0] data);
    @(negedge ring_clk) ring_in = {1'b1, 1'b1, 3'd0, address};
    @(negedge ring_clk) ring_in = data;
    @(negedge ring_clk) ring_in = 16'h0000;
    @(negedge ring_clk);
  endtask

  task automatic ring_read(logic [10:0] address, output logic [15:0] data);
    @(negedge ring_clk) ring_in = {1'b1, 1'b0, 3'd0, address};
    @(negedge ring_clk) ring_in = 16'h0000;
    while (ring_out != {1'b1, 1'b0, 3'd3, address}) @(negedge ring_clk);
    @(negedge ring_clk) data = ring_out;
    @(negedge ring_clk);
  endtask

  // Polls STATUS until busy is low, and returns the count of completed commands.
  task automatic wait_idle(output logic [7:0] completed, output logic refused);
    logic [15:0] status;
    int polls = 0;
    do begin
      ring_read(11'h003, status);
      polls++;
      if (polls == 200) $fatal(1, "CHECK FAILED: STATUS still busy after 200 reads");
    end while (status[0]);
    completed = status[15:8];
    refused = status[1];
  endtask

  // CORE SIDE EVENTS
  int cycle = 0;
  int starts = 0;
  bit window = 1'b0;
  logic reset_seen = 1'b0;
  logic request_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_seen <= dut.core_rst_n;
    request_seen <= dut.u_cfg.request;
    if (rst_n && dut.core_rst_n && dut.cmd_start) begin
      starts <= starts + 1;
      $display("cycle %0d: command started, operation %0d bearer %0d", cycle, dut.cmd_op, dut.cmd_bearer);
    end
    if (rst_n && dut.core_rst_n && dut.cmd_done) begin
      $display("cycle %0d: command done", cycle);
    end
    // The request fell between the last clk edge in reset and the first one after it.
    if (rst_n && dut.core_rst_n && !reset_seen) begin
      window <= request_seen && !dut.u_cfg.request;
      $display("cycle %0d: core reset released, request %b before the edge and %b after it", cycle,
               request_seen, dut.u_cfg.request);
    end
  end

  // STIMULUS
  // A read of bearer 1 completes on the core side. The core reset pin falls DELAY cycles after the
  // acknowledge rises and stays low for HOLD cycles. Bearer 2 is then configured with LCID 9 and
  // read back.
  int delay = 1;
  int hold = 8;
  logic [15:0] word;
  logic [7:0]  completed_before;
  logic [7:0]  completed_after;
  logic        refused;

  initial begin
    void'($value$plusargs("delay=%d", delay));
    void'($value$plusargs("hold=%d", hold));

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    repeat (300) @(posedge clk);

    ring_read(11'h000, word);
    if (word != 16'h524C) $fatal(1, "CHECK FAILED: ID reads %h", word);

    ring_write(11'h001, {6'd0, 2'd3, 8'd1});
    @(posedge clk iff dut.u_cfg.ack_core);
    repeat (delay) @(posedge clk);
    #0.2 rst_n = 1'b0;
    repeat (hold) @(posedge clk);
    #0.2 rst_n = 1'b1;

    wait_idle(completed_before, refused);
    ring_write(11'h002, 16'h0009);
    ring_write(11'h001, {6'd0, 2'd1, 8'd2});
    wait_idle(completed_after, refused);
    $display("configure: completed %0d to %0d, refused %b", completed_before, completed_after, refused);
    if (completed_after != completed_before + 8'd1 || refused) begin
      $fatal(1, "CHECK FAILED: the configure of bearer 2 did not complete once without refusal");
    end

    ring_write(11'h001, {6'd0, 2'd3, 8'd2});
    wait_idle(completed_after, refused);
    ring_read(11'h004, word);
    $display("BEARER after the read of bearer 2: %h, commands started %0d, window %b", word, starts, window);
    if (window) $display("WINDOW: the request fell at the release of the core reset");
    if (word[6:0] != 7'h09) begin
      $fatal(1, "CHECK FAILED: bearer 2 reads LCID %0d and SN size bit %b, configured as 9 and 0", word[5:0],
             word[6]);
    end
    $display("CHECKS PASSED");
    $finish;
  end

endmodule
