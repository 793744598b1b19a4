// Downlink RLC segmentation array: spine logic and four lane partitions.
module rlc_array (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // GRANTS
  input  logic         grant0_valid,
  output logic         grant0_ready,
  input  logic [31:0]  grant0_data,
  input  logic         grant1_valid,
  output logic         grant1_ready,
  input  logic [31:0]  grant1_data,
  input  logic         grant2_valid,
  output logic         grant2_ready,
  input  logic [31:0]  grant2_data,
  input  logic         grant3_valid,
  output logic         grant3_ready,
  input  logic [31:0]  grant3_data,

  // INGRESS
  input  logic         sdu_tvalid,
  output logic         sdu_tready,
  input  logic [127:0] sdu_tdata,
  input  logic [15:0]  sdu_tkeep,
  input  logic         sdu_tlast,
  input  logic [7:0]   sdu_tuser,

  // LANE OUTPUTS
  output logic         pdu0_valid,
  input  logic         pdu0_ready,
  output logic [127:0] pdu0_data,
  output logic [15:0]  pdu0_be,
  output logic         pdu0_first,
  output logic         pdu0_last,
  output logic         pdu0_eog,
  output logic [3:0]   pdu0_carrier,
  output logic [15:0]  pdu0_pad,
  output logic         pdu1_valid,
  input  logic         pdu1_ready,
  output logic [127:0] pdu1_data,
  output logic [15:0]  pdu1_be,
  output logic         pdu1_first,
  output logic         pdu1_last,
  output logic         pdu1_eog,
  output logic [3:0]   pdu1_carrier,
  output logic [15:0]  pdu1_pad,
  output logic         pdu2_valid,
  input  logic         pdu2_ready,
  output logic [127:0] pdu2_data,
  output logic [15:0]  pdu2_be,
  output logic         pdu2_first,
  output logic         pdu2_last,
  output logic         pdu2_eog,
  output logic [3:0]   pdu2_carrier,
  output logic [15:0]  pdu2_pad,
  output logic         pdu3_valid,
  input  logic         pdu3_ready,
  output logic [127:0] pdu3_data,
  output logic [15:0]  pdu3_be,
  output logic         pdu3_first,
  output logic         pdu3_last,
  output logic         pdu3_eog,
  output logic [3:0]   pdu3_carrier,
  output logic [15:0]  pdu3_pad,

  // CONFIGURATION RING
  input  logic [15:0]  ring_in,
  output logic [15:0]  ring_out,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
