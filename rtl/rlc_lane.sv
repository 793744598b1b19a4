// Lane partition: turns reserved byte ranges into subPDUs on one output port.
module rlc_lane (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // TEST
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [2:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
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

  // GRANT QUEUE
  grant_queue u_grant_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .resv_valid   (resv_valid),
    .resv_bearer  (resv_bearer),
    .resv_carrier (resv_carrier),
    .resv_len     (resv_len),
    .resv_budget  (resv_budget),
    .resv_num     (resv_num),
    .resv_age     (resv_age),
    .head_valid   (head_valid),
    .head_bearer  (head_bearer),
    .head_carrier (head_carrier),
    .head_len     (head_len),
    .head_budget  (head_budget),
    .head_num     (head_num),
    .head_age     (head_age),
    .head_pop     (head_pop)
  );

  // JOB TABLE
  logic        issue_valid;
  logic [7:0]  issue_block;
  logic [2:0]  issue_beat;
  logic [10:0] issue_more;
  logic        issue_single;
  logic        issue_crosses;
  logic        issue_empty;
  logic [3:0]  issue_rot;
  logic        issue_flush;
  logic        issue_take;
  logic        ctx_take;
  logic [5:0]  ctx_lcid;
  logic [1:0]  ctx_si;
  logic [17:0] ctx_sn;
  logic [15:0] ctx_so;
  logic        ctx_sn18;
  logic [15:0] ctx_length;
  logic [3:0]  ctx_header;
  logic        ctx_lead;
  logic        ctx_flush;
  logic [4:0]  ctx_last_bytes;
  logic        ctx_eog;
  logic [15:0] ctx_pad;
  logic [3:0]  ctx_carrier;

  job_table u_job_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .job_valid      (job_valid),
    .job_block      (job_block),
    .job_offset     (job_offset),
    .job_len        (job_len),
    .job_sn         (job_sn),
    .job_so         (job_so),
    .job_si         (job_si),
    .job_lcid       (job_lcid),
    .job_sn18       (job_sn18),
    .job_carrier    (job_carrier),
    .job_eog        (job_eog),
    .job_pad        (job_pad),
    .issue_valid    (issue_valid),
    .issue_block    (issue_block),
    .issue_beat     (issue_beat),
    .issue_more     (issue_more),
    .issue_single   (issue_single),
    .issue_crosses  (issue_crosses),
    .issue_empty    (issue_empty),
    .issue_rot      (issue_rot),
    .issue_flush    (issue_flush),
    .issue_take     (issue_take),
    .ctx_take       (ctx_take),
    .ctx_lcid       (ctx_lcid),
    .ctx_si         (ctx_si),
    .ctx_sn         (ctx_sn),
    .ctx_so         (ctx_so),
    .ctx_sn18       (ctx_sn18),
    .ctx_length     (ctx_length),
    .ctx_header     (ctx_header),
    .ctx_lead       (ctx_lead),
    .ctx_flush      (ctx_flush),
    .ctx_last_bytes (ctx_last_bytes),
    .ctx_eog        (ctx_eog),
    .ctx_pad        (ctx_pad),
    .ctx_carrier    (ctx_carrier)
  );

  // READ ENGINE
  logic       read_stop;
  logic       token_data;
  logic       token_gap;
  logic       token_first;
  logic       token_last;
  logic       token_empty;
  logic [3:0] token_rot;

  read_engine u_read_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .issue_valid    (issue_valid),
    .issue_block    (issue_block),
    .issue_beat     (issue_beat),
    .issue_more     (issue_more),
    .issue_single   (issue_single),
    .issue_crosses  (issue_crosses),
    .issue_empty    (issue_empty),
    .issue_rot      (issue_rot),
    .issue_flush    (issue_flush),
    .issue_take     (issue_take),
    .stop           (read_stop),
    .rd_req_valid   (rd_req_valid),
    .rd_req_block   (rd_req_block),
    .rd_req_beat    (rd_req_beat),
    .rd_req_ready   (rd_req_ready),
    .link_req_valid (link_req_valid),
    .link_req_block (link_req_block),
    .link_req_ready (link_req_ready),
    .link_rsp_valid (link_rsp_valid),
    .link_rsp_next  (link_rsp_next),
    .token_data     (token_data),
    .token_gap      (token_gap),
    .token_first    (token_first),
    .token_last     (token_last),
    .token_empty    (token_empty),
    .token_rot      (token_rot)
  );

  // ALIGNER
  logic         beat_data;
  logic         beat_gap;
  logic         beat_first;
  logic         beat_last;
  logic [127:0] beat_rotated;
  logic [5:0]   piece_lcid;
  logic [1:0]   piece_si;
  logic [17:0]  piece_sn;
  logic [15:0]  piece_so;
  logic         piece_sn18;
  logic [15:0]  piece_length;
  logic [3:0]   piece_header;
  logic [3:0]   piece_rot;
  logic         piece_lead;
  logic         piece_flush;
  logic [4:0]   piece_last_bytes;
  logic         piece_empty;
  logic         piece_eog;
  logic [15:0]  piece_pad;
  logic [3:0]   piece_carrier;

  aligner u_aligner (
    .clk              (clk),
    .rst_n            (rst_n),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .token_data       (token_data),
    .token_gap        (token_gap),
    .token_first      (token_first),
    .token_last       (token_last),
    .token_empty      (token_empty),
    .token_rot        (token_rot),
    .ctx_take         (ctx_take),
    .ctx_lcid         (ctx_lcid),
    .ctx_si           (ctx_si),
    .ctx_sn           (ctx_sn),
    .ctx_so           (ctx_so),
    .ctx_sn18         (ctx_sn18),
    .ctx_length       (ctx_length),
    .ctx_header       (ctx_header),
    .ctx_lead         (ctx_lead),
    .ctx_flush        (ctx_flush),
    .ctx_last_bytes   (ctx_last_bytes),
    .ctx_eog          (ctx_eog),
    .ctx_pad          (ctx_pad),
    .ctx_carrier      (ctx_carrier),
    .retire           (retire),
    .beat_data        (beat_data),
    .beat_gap         (beat_gap),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_rotated     (beat_rotated),
    .piece_lcid       (piece_lcid),
    .piece_si         (piece_si),
    .piece_sn         (piece_sn),
    .piece_so         (piece_so),
    .piece_sn18       (piece_sn18),
    .piece_length     (piece_length),
    .piece_header     (piece_header),
    .piece_rot        (piece_rot),
    .piece_lead       (piece_lead),
    .piece_flush      (piece_flush),
    .piece_last_bytes (piece_last_bytes),
    .piece_empty      (piece_empty),
    .piece_eog        (piece_eog),
    .piece_pad        (piece_pad),
    .piece_carrier    (piece_carrier)
  );

  // HEADER MERGE
  logic         merged_valid;
  logic [127:0] merged_data;
  logic         merged_first;
  logic         merged_end;
  logic [4:0]   merged_bytes;
  logic         merged_eog;
  logic [15:0]  merged_pad;
  logic [3:0]   merged_carrier;

  header_gen u_header_gen (
    .clk              (clk),
    .rst_n            (rst_n),
    .beat_data        (beat_data),
    .beat_gap         (beat_gap),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_rotated     (beat_rotated),
    .piece_lcid       (piece_lcid),
    .piece_si         (piece_si),
    .piece_sn         (piece_sn),
    .piece_so         (piece_so),
    .piece_sn18       (piece_sn18),
    .piece_length     (piece_length),
    .piece_header     (piece_header),
    .piece_rot        (piece_rot),
    .piece_lead       (piece_lead),
    .piece_flush      (piece_flush),
    .piece_last_bytes (piece_last_bytes),
    .piece_empty      (piece_empty),
    .piece_eog        (piece_eog),
    .piece_pad        (piece_pad),
    .piece_carrier    (piece_carrier),
    .out_valid        (merged_valid),
    .out_data         (merged_data),
    .out_first        (merged_first),
    .out_end          (merged_end),
    .out_bytes        (merged_bytes),
    .out_eog          (merged_eog),
    .out_pad          (merged_pad),
    .out_carrier      (merged_carrier)
  );

  // STAGING BUFFER
  logic         out_pop;
  logic         push_valid;
  logic [127:0] push_data;
  logic         push_first;
  logic         push_end;
  logic [4:0]   push_bytes;
  logic         push_eog;
  logic [15:0]  push_pad;
  logic [3:0]   push_carrier;

  stage_buf u_stage_buf (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (merged_valid),
    .in_data      (merged_data),
    .in_first     (merged_first),
    .in_end       (merged_end),
    .in_bytes     (merged_bytes),
    .in_eog       (merged_eog),
    .in_pad       (merged_pad),
    .in_carrier   (merged_carrier),
    .out_pop      (out_pop),
    .push_valid   (push_valid),
    .push_data    (push_data),
    .push_first   (push_first),
    .push_end     (push_end),
    .push_bytes   (push_bytes),
    .push_eog     (push_eog),
    .push_pad     (push_pad),
    .push_carrier (push_carrier),
    .read_stop    (read_stop)
  );

  // OUTPUT PORT
  logic subpdu_done;

  out_port u_out_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .push_valid   (push_valid),
    .push_data    (push_data),
    .push_first   (push_first),
    .push_end     (push_end),
    .push_bytes   (push_bytes),
    .push_eog     (push_eog),
    .push_pad     (push_pad),
    .push_carrier (push_carrier),
    .pop          (out_pop),
    .subpdu_done  (subpdu_done),
    .pdu_valid    (pdu_valid),
    .pdu_ready    (pdu_ready),
    .pdu_data     (pdu_data),
    .pdu_be       (pdu_be),
    .pdu_first    (pdu_first),
    .pdu_last     (pdu_last),
    .pdu_eog      (pdu_eog),
    .pdu_carrier  (pdu_carrier),
    .pdu_pad      (pdu_pad)
  );

  // RING REGISTERS
  lane_regs u_lane_regs (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .subpdu_done (subpdu_done),
    .ring_in     (ring_in),
    .ring_out    (ring_out)
  );

  // SCAN
  // The chains are stitched after placement, so the outputs are tied off here.
  assign scan_out = 3'b000;

endmodule
