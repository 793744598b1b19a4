// Scan shift of the lane's netlist, with every functional input held low.
`timescale 1ns / 1ps

module scan_shift_lane_tb;

  // CLOCKS AND MODE
  // Both clocks run at 10 ns, ring_clk 2.5 ns behind clk, because the tester keeps no phase between them.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #5 clk = ~clk;
  initial #2.5 forever #5 ring_clk = ~ring_clk;

  logic [2:0] scan_in;
  wire  [2:0] scan_out;
  wire        done;

  rlc_lane dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .resv_valid     (1'b0),
    .resv_bearer    ('0),
    .resv_carrier   ('0),
    .resv_len       ('0),
    .resv_budget    ('0),
    .resv_num       ('0),
    .resv_age       ('0),
    .head_valid     (),
    .head_bearer    (),
    .head_carrier   (),
    .head_len       (),
    .head_budget    (),
    .head_num       (),
    .head_age       (),
    .head_pop       (1'b0),
    .job_valid      (1'b0),
    .job_block      ('0),
    .job_offset     ('0),
    .job_len        ('0),
    .job_sn         ('0),
    .job_so         ('0),
    .job_si         ('0),
    .job_lcid       ('0),
    .job_sn18       (1'b0),
    .job_carrier    ('0),
    .job_eog        (1'b0),
    .job_pad        ('0),
    .rd_req_valid   (),
    .rd_req_block   (),
    .rd_req_beat    (),
    .rd_req_ready   (1'b0),
    .rd_valid       (1'b0),
    .rd_data        ('0),
    .link_req_valid (),
    .link_req_block (),
    .link_req_ready (1'b0),
    .link_rsp_valid (1'b0),
    .link_rsp_next  ('0),
    .retire         (),
    .pdu_valid      (),
    .pdu_ready      (1'b0),
    .pdu_data       (),
    .pdu_be         (),
    .pdu_first      (),
    .pdu_last       (),
    .pdu_eog        (),
    .pdu_carrier    (),
    .pdu_pad        (),
    .ring_in        ('0),
    .ring_out       ()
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
