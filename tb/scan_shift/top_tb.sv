// Scan shift of the top's netlist with the lanes' own netlists, with every functional input held low.
`timescale 1ns / 1ps

module scan_shift_top_tb;

  // CLOCKS AND MODE
  // Both clocks run at 10 ns, ring_clk 2.5 ns behind clk, because the tester keeps no phase between them.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #5 clk = ~clk;
  initial #2.5 forever #5 ring_clk = ~ring_clk;

  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  wire         done;

  rlc_array dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .ring_clk     (ring_clk),
    .ring_rst_n   (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .grant0_valid (1'b0),
    .grant0_ready (),
    .grant0_data  ('0),
    .grant1_valid (1'b0),
    .grant1_ready (),
    .grant1_data  ('0),
    .grant2_valid (1'b0),
    .grant2_ready (),
    .grant2_data  ('0),
    .grant3_valid (1'b0),
    .grant3_ready (),
    .grant3_data  ('0),
    .sdu_tvalid   (1'b0),
    .sdu_tready   (),
    .sdu_tdata    ('0),
    .sdu_tkeep    ('0),
    .sdu_tlast    (1'b0),
    .sdu_tuser    ('0),
    .pdu0_valid   (),
    .pdu0_ready   (1'b0),
    .pdu0_data    (),
    .pdu0_be      (),
    .pdu0_first   (),
    .pdu0_last    (),
    .pdu0_eog     (),
    .pdu0_carrier (),
    .pdu0_pad     (),
    .pdu1_valid   (),
    .pdu1_ready   (1'b0),
    .pdu1_data    (),
    .pdu1_be      (),
    .pdu1_first   (),
    .pdu1_last    (),
    .pdu1_eog     (),
    .pdu1_carrier (),
    .pdu1_pad     (),
    .pdu2_valid   (),
    .pdu2_ready   (1'b0),
    .pdu2_data    (),
    .pdu2_be      (),
    .pdu2_first   (),
    .pdu2_last    (),
    .pdu2_eog     (),
    .pdu2_carrier (),
    .pdu2_pad     (),
    .pdu3_valid   (),
    .pdu3_ready   (1'b0),
    .pdu3_data    (),
    .pdu3_be      (),
    .pdu3_first   (),
    .pdu3_last    (),
    .pdu3_eog     (),
    .pdu3_carrier (),
    .pdu3_pad     (),
    .ring_in      ('0),
    .ring_out     ()
  );

  scan_shifter shifter (
    .clk      (clk),
    .ring_clk (ring_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  // TIME-OUT
  initial begin
    #(10ns * (4 * LONGEST + 1000));
    $fatal(1, "SCAN SHIFT FAIL: time-out");
  end

endmodule
