// Lane partition: turns reserved byte ranges into subPDUs on one output port.
module rlc_lane (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out,

  // RESERVATIONS IN
  input  logic         resv_valid,
  input  logic [7:0]   resv_bearer,
  input  logic [3:0]   resv_carrier,
  input  logic [15:0]  resv_len,
  input  logic [15:0]  resv_budget,
  input  logic [7:0]   resv_num,
  input  logic [8:0]   resv_age,

  // GRANT QUEUE HEAD
  output logic         head_valid,
  output logic [7:0]   head_bearer,
  output logic [3:0]   head_carrier,
  output logic [15:0]  head_len,
  output logic [15:0]  head_budget,
  output logic [7:0]   head_num,
  output logic [8:0]   head_age,
  input  logic         head_pop,

  // PIECES IN
  input  logic         job_valid,
  input  logic [7:0]   job_block,
  input  logic [6:0]   job_offset,
  input  logic [13:0]  job_len,
  input  logic [17:0]  job_sn,
  input  logic [15:0]  job_so,
  input  logic [1:0]   job_si,
  input  logic [5:0]   job_lcid,
  input  logic         job_sn18,
  input  logic [3:0]   job_carrier,
  input  logic         job_eog,
  input  logic [15:0]  job_pad,

  // BANK READS
  output logic         rd_req_valid,
  output logic [7:0]   rd_req_block,
  output logic [2:0]   rd_req_beat,
  input  logic         rd_req_ready,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,

  // BLOCK LINKS
  output logic         link_req_valid,
  output logic [7:0]   link_req_block,
  input  logic         link_req_ready,
  input  logic         link_rsp_valid,
  input  logic [7:0]   link_rsp_next,

  output logic         retire,

  // OUTPUT
  output logic         pdu_valid,
  input  logic         pdu_ready,
  output logic [127:0] pdu_data,
  output logic [15:0]  pdu_be,
  output logic         pdu_first,
  output logic         pdu_last,
  output logic         pdu_eog,
  output logic [3:0]   pdu_carrier,
  output logic [15:0]  pdu_pad,

  // CONFIGURATION RING
  input  logic [15:0]  ring_in,
  output logic [15:0]  ring_out
);

endmodule
