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

  import rlc_pkg::*;

  localparam int E = ABT_ENTRIES;

  // RESETS
  logic core_rst_n;
  logic ring_core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_core_rst_n)
  );

  // LANE-SIDE NETS
  logic [LANES-1:0]        resv_valid;
  logic [LANES-1:0][7:0]   resv_bearer;
  logic [LANES-1:0][3:0]   resv_carrier;
  logic [LANES-1:0][15:0]  resv_len;
  logic [LANES-1:0][15:0]  resv_budget;
  logic [LANES-1:0][7:0]   resv_num;
  logic [LANES-1:0][8:0]   resv_age;
  logic [LANES-1:0]        head_valid;
  logic [LANES-1:0][7:0]   head_bearer;
  logic [LANES-1:0][3:0]   head_carrier;
  logic [LANES-1:0][15:0]  head_len;
  logic [LANES-1:0][15:0]  head_budget;
  logic [LANES-1:0][7:0]   head_num;
  logic [LANES-1:0][8:0]   head_age;
  logic [LANES-1:0]        head_pop;
  logic [LANES-1:0]        job_valid;
  logic [7:0]              job_block;
  logic [6:0]              job_offset;
  logic [13:0]             job_len;
  logic [17:0]             job_sn;
  logic [15:0]             job_so;
  logic [1:0]              job_si;
  logic [5:0]              job_lcid;
  logic                    job_sn18;
  logic [3:0]              job_carrier;
  logic                    job_eog;
  logic [15:0]             job_pad;
  logic [LANES-1:0]        rd_req_valid;
  logic [LANES-1:0][7:0]   rd_req_block;
  logic [LANES-1:0][2:0]   rd_req_beat;
  logic [LANES-1:0]        rd_req_ready;
  logic [LANES-1:0]        rd_valid;
  logic [LANES-1:0][127:0] rd_data;
  logic [LANES-1:0]        link_req_valid;
  logic [LANES-1:0][7:0]   link_req_block;
  logic [LANES-1:0]        link_req_ready;
  logic [LANES-1:0]        link_rsp_valid;
  logic [7:0]              link_rsp_next;
  logic [LANES-1:0]        lane_retire;
  logic [LANES:0][15:0]    ring;

  // BEARER TABLE NETS
  logic                    sweeping;
  logic                    filling;
  logic [E-1:0]            entry_valid;
  logic [E-1:0][7:0]       entry_bearer;
  logic [E-1:0][5:0]       entry_lcid;
  logic [E-1:0]            entry_sn18;
  logic [E-1:0][2:0]       entry_cursor;
  logic [E-1:0][2:0]       entry_tail;
  logic [E-1:0][13:0]      entry_offset;
  logic [E-1:0][17:0]      entry_sn;
  logic [E-1:0][15:0]      entry_avail;
  logic [E-1:0]            entry_loaded;
  logic [E-1:0][7:0]       entry_first;
  logic [E-1:0][7:0]       entry_last;
  logic [E-1:0][13:0]      entry_length;
  logic [E-1:0][7:0]       entry_block;
  logic [E-1:0][3:0]       entry_lanes;
  logic [E-1:0][8:0]       entry_next_resv;
  logic [E-1:0][8:0]       entry_next_serve;
  logic [E-1:0][8:0]       entry_pending;
  logic [E-1:0]            entry_open;
  logic [E-1:0]            entry_flush;
  logic [E-1:0][6:0]       entry_walk;
  logic [E-1:0]            loader_entry;
  logic                    install_valid;
  logic [7:0]              install_bearer;
  logic [E-1:0]            install_entry;

  // GRANT PORTS
  logic [LANES-1:0]        grant_valid;
  logic [LANES-1:0]        grant_ready;
  logic [LANES-1:0][31:0]  grant_data;
  logic [LANES-1:0]        queue_valid;
  logic [LANES-1:0][31:0]  queue_data;
  logic [LANES-1:0]        queue_take;

  assign grant_valid = {grant3_valid, grant2_valid, grant1_valid, grant0_valid};
  assign grant_data = {grant3_data, grant2_data, grant1_data, grant0_data};
  assign {grant3_ready, grant2_ready, grant1_ready, grant0_ready} = grant_ready;

  grant_in u_grant_in (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .hold        (sweeping),
    .grant_valid (grant_valid),
    .grant_ready (grant_ready),
    .grant_data  (grant_data),
    .head_valid  (queue_valid),
    .head_data   (queue_data),
    .head_take   (queue_take),
    .lane_pop    (head_pop)
  );

  // RESERVATIONS
  logic [E-1:0]            avail_we;
  logic [E-1:0][15:0]      avail_wdata;
  logic [E-1:0][1:0]       resv_count;
  logic [E-1:0][1:0]       data_count;
  logic [E-1:0]            arb_refs;
  logic [E-1:0][LANES-1:0] resv_lanes;
  logic [LANES-1:0][4:0]   lane_held;
  logic                    arb_fill_req;
  logic [7:0]              arb_fill_bearer;
  logic                    credit_valid;
  logic [15:0]             credit_value;
  logic [E-1:0]            credit_entry;
  logic                    clear_valid;
  logic [E-1:0]            clear_entry;

  resv_arbiter u_resv_arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .grant_valid     (queue_valid),
    .grant_data      (queue_data),
    .grant_take      (queue_take),
    .entry_valid     (entry_valid),
    .entry_bearer    (entry_bearer),
    .entry_avail     (entry_avail),
    .entry_flush     (entry_flush),
    .entry_next_resv (entry_next_resv),
    .install_valid   (install_valid),
    .install_bearer  (install_bearer),
    .install_entry   (install_entry),
    .avail_we        (avail_we),
    .avail_wdata     (avail_wdata),
    .resv_count      (resv_count),
    .data_count      (data_count),
    .entry_refs      (arb_refs),
    .resv_lanes      (resv_lanes),
    .lane_held       (lane_held),
    .fill_req        (arb_fill_req),
    .fill_bearer     (arb_fill_bearer),
    .credit_valid    (credit_valid),
    .credit_entry    (credit_entry),
    .credit_value    (credit_value),
    .clear_valid     (clear_valid),
    .clear_entry     (clear_entry),
    .resv_valid      (resv_valid),
    .resv_bearer     (resv_bearer),
    .resv_carrier    (resv_carrier),
    .resv_len        (resv_len),
    .resv_budget     (resv_budget),
    .resv_num        (resv_num),
    .resv_age        (resv_age)
  );

  // BEARER TABLE
  logic                    seg_we;
  logic [E-1:0]            seg_entry;
  logic [2:0]              seg_cursor;
  logic [13:0]             seg_offset;
  logic [17:0]             seg_sn;
  logic                    seg_loaded;
  logic [7:0]              seg_first;
  logic [7:0]              seg_last;
  logic [13:0]             seg_length;
  logic [7:0]              seg_block;
  logic [3:0]              seg_lanes;
  logic [6:0]              seg_walk;
  logic                    seg_served;
  logic                    seg_served_data;
  logic [E-1:0]            seg_served_entry;
  logic [1:0]              seg_served_lane;
  logic                    seg_flush_done;
  logic [E-1:0]            seg_refs;
  logic                    seg_fill_req;
  logic [7:0]              seg_fill_bearer;
  logic [E-1:0]            head_refs;
  logic [E-1:0]            flush_entry;
  logic                    ing_open;
  logic [E-1:0]            ing_open_entry;
  logic                    ing_close;
  logic [E-1:0]            ing_refs;
  logic                    ing_fill_req;
  logic [7:0]              ing_fill_bearer;
  logic                    walk_done;
  logic [E-1:0]            walk_entry;
  logic [7:0]              walk_block;
  logic                    evict_desc_req;
  logic [10:0]             evict_desc_addr;
  logic [38:0]             evict_desc_wdata;
  logic                    load_desc_req;
  logic [10:0]             load_desc_addr;
  logic                    load_desc_grant;
  logic [38:0]             desc_rdata;
  logic                    cmd_start;
  logic [1:0]              cmd_op;
  logic [7:0]              cmd_bearer;
  logic [5:0]              cmd_lcid;
  logic                    cmd_sn18;
  logic                    cmd_done;
  logic                    cmd_refused;
  logic [10:0]             cmd_state;
  logic [15:0]             cmd_avail;
  logic [17:0]             cmd_sn;

  abt u_abt (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sweeping         (sweeping),
    .filling          (filling),
    .entry_valid      (entry_valid),
    .entry_bearer     (entry_bearer),
    .entry_lcid       (entry_lcid),
    .entry_sn18       (entry_sn18),
    .entry_cursor     (entry_cursor),
    .entry_tail       (entry_tail),
    .entry_offset     (entry_offset),
    .entry_sn         (entry_sn),
    .entry_avail      (entry_avail),
    .entry_loaded     (entry_loaded),
    .entry_first      (entry_first),
    .entry_last       (entry_last),
    .entry_length     (entry_length),
    .entry_block      (entry_block),
    .entry_lanes      (entry_lanes),
    .entry_next_resv  (entry_next_resv),
    .entry_next_serve (entry_next_serve),
    .entry_pending    (entry_pending),
    .entry_open       (entry_open),
    .entry_flush      (entry_flush),
    .entry_walk       (entry_walk),
    .loader_entry     (loader_entry),
    .install_valid    (install_valid),
    .install_bearer   (install_bearer),
    .install_entry    (install_entry),
    .avail_we         (avail_we),
    .avail_wdata      (avail_wdata),
    .resv_count       (resv_count),
    .data_count       (data_count),
    .arb_refs         (arb_refs),
    .resv_lanes       (resv_lanes),
    .lane_held        (lane_held),
    .arb_fill_req     (arb_fill_req),
    .arb_fill_bearer  (arb_fill_bearer),
    .seg_we           (seg_we),
    .seg_entry        (seg_entry),
    .seg_cursor       (seg_cursor),
    .seg_offset       (seg_offset),
    .seg_sn           (seg_sn),
    .seg_loaded       (seg_loaded),
    .seg_first        (seg_first),
    .seg_last         (seg_last),
    .seg_length       (seg_length),
    .seg_block        (seg_block),
    .seg_lanes        (seg_lanes),
    .seg_walk         (seg_walk),
    .seg_served       (seg_served),
    .seg_served_data  (seg_served_data),
    .seg_served_entry (seg_served_entry),
    .seg_served_lane  (seg_served_lane),
    .seg_flush_done   (seg_flush_done),
    .seg_refs         (seg_refs),
    .ing_open         (ing_open),
    .ing_open_entry   (ing_open_entry),
    .ing_close        (ing_close),
    .ing_close_entry  (credit_entry),
    .ing_refs         (ing_refs),
    .ing_fill_req     (ing_fill_req),
    .ing_fill_bearer  (ing_fill_bearer),
    .seg_fill_req     (seg_fill_req),
    .seg_fill_bearer  (seg_fill_bearer),
    .head_refs        (head_refs),
    .walk_done        (walk_done),
    .walk_entry       (walk_entry),
    .walk_block       (walk_block),
    .evict_desc_req   (evict_desc_req),
    .evict_desc_addr  (evict_desc_addr),
    .evict_desc_wdata (evict_desc_wdata),
    .load_desc_req    (load_desc_req),
    .load_desc_addr   (load_desc_addr),
    .load_desc_grant  (load_desc_grant),
    .desc_rdata       (desc_rdata),
    .cmd_start        (cmd_start),
    .cmd_op           (cmd_op),
    .cmd_bearer       (cmd_bearer),
    .cmd_lcid         (cmd_lcid),
    .cmd_sn18         (cmd_sn18),
    .cmd_done         (cmd_done),
    .cmd_refused      (cmd_refused),
    .cmd_state        (cmd_state),
    .cmd_avail        (cmd_avail),
    .cmd_sn           (cmd_sn)
  );

  // SEGMENTER
  logic                    seg_desc_req;
  logic [10:0]             seg_desc_addr;
  logic                    seg_desc_grant;
  logic                    retire_push;
  logic [7:0]              retire_first;
  logic [7:0]              retire_last;
  logic [6:0]              retire_blocks;
  logic [3:0]              retire_lanes;
  logic                    retire_ready;
  logic [LANES-1:0]        piece_sent;

  segmenter u_segmenter (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .head_valid       (head_valid),
    .head_bearer      (head_bearer),
    .head_carrier     (head_carrier),
    .head_len         (head_len),
    .head_budget      (head_budget),
    .head_num         (head_num),
    .head_age         (head_age),
    .head_pop         (head_pop),
    .lane_retire      (lane_retire),
    .job_valid        (job_valid),
    .job_block        (job_block),
    .job_offset       (job_offset),
    .job_len          (job_len),
    .job_sn           (job_sn),
    .job_so           (job_so),
    .job_si           (job_si),
    .job_lcid         (job_lcid),
    .job_sn18         (job_sn18),
    .job_carrier      (job_carrier),
    .job_eog          (job_eog),
    .job_pad          (job_pad),
    .entry_valid      (entry_valid),
    .entry_bearer     (entry_bearer),
    .entry_lcid       (entry_lcid),
    .entry_sn18       (entry_sn18),
    .entry_cursor     (entry_cursor),
    .entry_tail       (entry_tail),
    .entry_offset     (entry_offset),
    .entry_sn         (entry_sn),
    .entry_loaded     (entry_loaded),
    .entry_first      (entry_first),
    .entry_last       (entry_last),
    .entry_length     (entry_length),
    .entry_block      (entry_block),
    .entry_lanes      (entry_lanes),
    .entry_next_serve (entry_next_serve),
    .entry_pending    (entry_pending),
    .entry_flush      (entry_flush),
    .entry_walk       (entry_walk),
    .loader_entry     (loader_entry),
    .seg_we           (seg_we),
    .seg_entry        (seg_entry),
    .seg_cursor       (seg_cursor),
    .seg_offset       (seg_offset),
    .seg_sn           (seg_sn),
    .seg_loaded       (seg_loaded),
    .seg_first        (seg_first),
    .seg_last         (seg_last),
    .seg_length       (seg_length),
    .seg_block        (seg_block),
    .seg_lanes        (seg_lanes),
    .seg_walk         (seg_walk),
    .seg_served       (seg_served),
    .seg_served_data  (seg_served_data),
    .seg_served_entry (seg_served_entry),
    .seg_served_lane  (seg_served_lane),
    .seg_flush_done   (seg_flush_done),
    .seg_refs         (seg_refs),
    .seg_fill_req     (seg_fill_req),
    .seg_fill_bearer  (seg_fill_bearer),
    .head_refs        (head_refs),
    .flush_entry      (flush_entry),
    .clear_valid      (clear_valid),
    .clear_entry      (clear_entry),
    .desc_req         (seg_desc_req),
    .desc_addr        (seg_desc_addr),
    .desc_grant       (seg_desc_grant),
    .desc_rdata       (desc_rdata),
    .retire_push      (retire_push),
    .retire_first     (retire_first),
    .retire_last      (retire_last),
    .retire_blocks    (retire_blocks),
    .retire_lanes     (retire_lanes),
    .retire_ready     (retire_ready),
    .piece_sent       (piece_sent)
  );

  // BLOCK WALKER
  logic [7:0]              walk_link_block;
  logic [7:0]              walk_link_next;

  block_walker u_block_walker (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .entry_walk  (entry_walk),
    .entry_block (entry_block),
    .link_block  (walk_link_block),
    .link_next   (walk_link_next),
    .walk_done   (walk_done),
    .walk_entry  (walk_entry),
    .walk_block  (walk_block)
  );

  // RETIRE AND LINKS
  logic                    free_valid;
  logic [7:0]              free_first;
  logic [7:0]              free_last;
  logic [6:0]              free_blocks;
  logic                    pop_req;
  logic                    pop_grant;
  logic [7:0]              pop_block;
  logic [8:0]              free_count;

  retire u_retire (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .push        (retire_push),
    .push_first  (retire_first),
    .push_last   (retire_last),
    .push_blocks (retire_blocks),
    .push_lanes  (retire_lanes),
    .push_ready  (retire_ready),
    .piece_sent  (piece_sent),
    .lane_retire (lane_retire),
    .free_valid  (free_valid),
    .free_first  (free_first),
    .free_last   (free_last),
    .free_blocks (free_blocks)
  );

  link_table u_link_table (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .lookup_valid (link_req_valid),
    .lookup_block (link_req_block),
    .lookup_ready (link_req_ready),
    .answer_valid (link_rsp_valid),
    .answer_next  (link_rsp_next),
    .pop_req      (pop_req),
    .pop_grant    (pop_grant),
    .pop_block    (pop_block),
    .free_count   (free_count),
    .walk_block   (walk_link_block),
    .walk_next    (walk_link_next),
    .free_valid   (free_valid),
    .free_first   (free_first),
    .free_last    (free_last),
    .free_blocks  (free_blocks)
  );

  // INGRESS
  logic                    wr_req;
  logic [2:0]              wr_bank;
  logic [7:0]              wr_row;
  logic [127:0]            wr_data;
  logic                    wr_grant;
  logic                    ing_desc_req;
  logic [10:0]             ing_desc_addr;
  logic [38:0]             ing_desc_wdata;
  logic                    ing_desc_grant;

  ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .hold         (sweeping),
    .filling      (filling),
    .sdu_tvalid   (sdu_tvalid),
    .sdu_tready   (sdu_tready),
    .sdu_tdata    (sdu_tdata),
    .sdu_tkeep    (sdu_tkeep),
    .sdu_tlast    (sdu_tlast),
    .sdu_tuser    (sdu_tuser),
    .entry_valid  (entry_valid),
    .entry_bearer (entry_bearer),
    .entry_sn18   (entry_sn18),
    .entry_cursor (entry_cursor),
    .entry_tail   (entry_tail),
    .flush_entry  (flush_entry),
    .fill_req     (ing_fill_req),
    .fill_bearer  (ing_fill_bearer),
    .entry_refs   (ing_refs),
    .open         (ing_open),
    .open_entry   (ing_open_entry),
    .close        (ing_close),
    .close_entry  (credit_entry),
    .credit_valid (credit_valid),
    .credit_value (credit_value),
    .pop_req      (pop_req),
    .pop_grant    (pop_grant),
    .pop_block    (pop_block),
    .free_count   (free_count),
    .wr_req       (wr_req),
    .wr_bank      (wr_bank),
    .wr_row       (wr_row),
    .wr_data      (wr_data),
    .wr_grant     (wr_grant),
    .desc_req     (ing_desc_req),
    .desc_addr    (ing_desc_addr),
    .desc_wdata   (ing_desc_wdata),
    .desc_grant   (ing_desc_grant)
  );

  desc_port u_desc_port (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .evict_req     (evict_desc_req),
    .evict_addr    (evict_desc_addr),
    .evict_wdata   (evict_desc_wdata),
    .ingress_req   (ing_desc_req),
    .ingress_addr  (ing_desc_addr),
    .ingress_wdata (ing_desc_wdata),
    .ingress_grant (ing_desc_grant),
    .load_req      (load_desc_req),
    .load_addr     (load_desc_addr),
    .load_grant    (load_desc_grant),
    .segment_req   (seg_desc_req),
    .segment_addr  (seg_desc_addr),
    .segment_grant (seg_desc_grant),
    .rdata         (desc_rdata)
  );

  // PAYLOAD BANKS AND CROSSBAR
  logic [BANKS-1:0][127:0] bank_rdata;
  logic [BANKS-1:0]        bank_read;
  logic [BANKS-1:0][1:0]   bank_lane;

  bank_arb u_bank_arb (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rd_req_valid (rd_req_valid),
    .rd_req_block (rd_req_block),
    .rd_req_beat  (rd_req_beat),
    .rd_req_ready (rd_req_ready),
    .wr_req       (wr_req),
    .wr_bank      (wr_bank),
    .wr_row       (wr_row),
    .wr_data      (wr_data),
    .wr_grant     (wr_grant),
    .bank_rdata   (bank_rdata),
    .bank_read    (bank_read),
    .bank_lane    (bank_lane)
  );

  xbar u_xbar (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bank_rdata (bank_rdata),
    .bank_read  (bank_read),
    .bank_lane  (bank_lane),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data)
  );

  // CONFIGURATION RING
  logic        reg_write;
  logic        reg_read;
  logic [10:0] reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  ring_stop u_ring_stop (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_core_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring[0]),
    .reg_write  (reg_write),
    .reg_read   (reg_read),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  cfg u_cfg (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_core_rst_n),
    .reg_write    (reg_write),
    .reg_read     (reg_read),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cmd_start    (cmd_start),
    .cmd_op       (cmd_op),
    .cmd_bearer   (cmd_bearer),
    .cmd_lcid     (cmd_lcid),
    .cmd_sn18     (cmd_sn18),
    .cmd_done     (cmd_done),
    .cmd_refused  (cmd_refused),
    .cmd_state    (cmd_state),
    .cmd_avail    (cmd_avail),
    .cmd_sn       (cmd_sn)
  );

  assign ring_out = ring[LANES];

  // SCAN
  // The spine's own chains are stitched after placement.
  assign scan_out[15:12] = 4'd0;

  // LANE 0
  rlc_lane u_lane0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[2:0]),
    .scan_out       (scan_out[2:0]),
    .resv_valid     (resv_valid[0]),
    .resv_bearer    (resv_bearer[0]),
    .resv_carrier   (resv_carrier[0]),
    .resv_len       (resv_len[0]),
    .resv_budget    (resv_budget[0]),
    .resv_num       (resv_num[0]),
    .resv_age       (resv_age[0]),
    .head_valid     (head_valid[0]),
    .head_bearer    (head_bearer[0]),
    .head_carrier   (head_carrier[0]),
    .head_len       (head_len[0]),
    .head_budget    (head_budget[0]),
    .head_num       (head_num[0]),
    .head_age       (head_age[0]),
    .head_pop       (head_pop[0]),
    .job_valid      (job_valid[0]),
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
    .rd_req_valid   (rd_req_valid[0]),
    .rd_req_block   (rd_req_block[0]),
    .rd_req_beat    (rd_req_beat[0]),
    .rd_req_ready   (rd_req_ready[0]),
    .rd_valid       (rd_valid[0]),
    .rd_data        (rd_data[0]),
    .link_req_valid (link_req_valid[0]),
    .link_req_block (link_req_block[0]),
    .link_req_ready (link_req_ready[0]),
    .link_rsp_valid (link_rsp_valid[0]),
    .link_rsp_next  (link_rsp_next),
    .retire         (lane_retire[0]),
    .pdu_valid      (pdu0_valid),
    .pdu_ready      (pdu0_ready),
    .pdu_data       (pdu0_data),
    .pdu_be         (pdu0_be),
    .pdu_first      (pdu0_first),
    .pdu_last       (pdu0_last),
    .pdu_eog        (pdu0_eog),
    .pdu_carrier    (pdu0_carrier),
    .pdu_pad        (pdu0_pad),
    .ring_in        (ring[0]),
    .ring_out       (ring[1])
  );

  // LANE 1
  rlc_lane u_lane1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:3]),
    .scan_out       (scan_out[5:3]),
    .resv_valid     (resv_valid[1]),
    .resv_bearer    (resv_bearer[1]),
    .resv_carrier   (resv_carrier[1]),
    .resv_len       (resv_len[1]),
    .resv_budget    (resv_budget[1]),
    .resv_num       (resv_num[1]),
    .resv_age       (resv_age[1]),
    .head_valid     (head_valid[1]),
    .head_bearer    (head_bearer[1]),
    .head_carrier   (head_carrier[1]),
    .head_len       (head_len[1]),
    .head_budget    (head_budget[1]),
    .head_num       (head_num[1]),
    .head_age       (head_age[1]),
    .head_pop       (head_pop[1]),
    .job_valid      (job_valid[1]),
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
    .rd_req_valid   (rd_req_valid[1]),
    .rd_req_block   (rd_req_block[1]),
    .rd_req_beat    (rd_req_beat[1]),
    .rd_req_ready   (rd_req_ready[1]),
    .rd_valid       (rd_valid[1]),
    .rd_data        (rd_data[1]),
    .link_req_valid (link_req_valid[1]),
    .link_req_block (link_req_block[1]),
    .link_req_ready (link_req_ready[1]),
    .link_rsp_valid (link_rsp_valid[1]),
    .link_rsp_next  (link_rsp_next),
    .retire         (lane_retire[1]),
    .pdu_valid      (pdu1_valid),
    .pdu_ready      (pdu1_ready),
    .pdu_data       (pdu1_data),
    .pdu_be         (pdu1_be),
    .pdu_first      (pdu1_first),
    .pdu_last       (pdu1_last),
    .pdu_eog        (pdu1_eog),
    .pdu_carrier    (pdu1_carrier),
    .pdu_pad        (pdu1_pad),
    .ring_in        (ring[1]),
    .ring_out       (ring[2])
  );

  // LANE 2
  rlc_lane u_lane2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[8:6]),
    .scan_out       (scan_out[8:6]),
    .resv_valid     (resv_valid[2]),
    .resv_bearer    (resv_bearer[2]),
    .resv_carrier   (resv_carrier[2]),
    .resv_len       (resv_len[2]),
    .resv_budget    (resv_budget[2]),
    .resv_num       (resv_num[2]),
    .resv_age       (resv_age[2]),
    .head_valid     (head_valid[2]),
    .head_bearer    (head_bearer[2]),
    .head_carrier   (head_carrier[2]),
    .head_len       (head_len[2]),
    .head_budget    (head_budget[2]),
    .head_num       (head_num[2]),
    .head_age       (head_age[2]),
    .head_pop       (head_pop[2]),
    .job_valid      (job_valid[2]),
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
    .rd_req_valid   (rd_req_valid[2]),
    .rd_req_block   (rd_req_block[2]),
    .rd_req_beat    (rd_req_beat[2]),
    .rd_req_ready   (rd_req_ready[2]),
    .rd_valid       (rd_valid[2]),
    .rd_data        (rd_data[2]),
    .link_req_valid (link_req_valid[2]),
    .link_req_block (link_req_block[2]),
    .link_req_ready (link_req_ready[2]),
    .link_rsp_valid (link_rsp_valid[2]),
    .link_rsp_next  (link_rsp_next),
    .retire         (lane_retire[2]),
    .pdu_valid      (pdu2_valid),
    .pdu_ready      (pdu2_ready),
    .pdu_data       (pdu2_data),
    .pdu_be         (pdu2_be),
    .pdu_first      (pdu2_first),
    .pdu_last       (pdu2_last),
    .pdu_eog        (pdu2_eog),
    .pdu_carrier    (pdu2_carrier),
    .pdu_pad        (pdu2_pad),
    .ring_in        (ring[2]),
    .ring_out       (ring[3])
  );

  // LANE 3
  rlc_lane u_lane3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:9]),
    .scan_out       (scan_out[11:9]),
    .resv_valid     (resv_valid[3]),
    .resv_bearer    (resv_bearer[3]),
    .resv_carrier   (resv_carrier[3]),
    .resv_len       (resv_len[3]),
    .resv_budget    (resv_budget[3]),
    .resv_num       (resv_num[3]),
    .resv_age       (resv_age[3]),
    .head_valid     (head_valid[3]),
    .head_bearer    (head_bearer[3]),
    .head_carrier   (head_carrier[3]),
    .head_len       (head_len[3]),
    .head_budget    (head_budget[3]),
    .head_num       (head_num[3]),
    .head_age       (head_age[3]),
    .head_pop       (head_pop[3]),
    .job_valid      (job_valid[3]),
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
    .rd_req_valid   (rd_req_valid[3]),
    .rd_req_block   (rd_req_block[3]),
    .rd_req_beat    (rd_req_beat[3]),
    .rd_req_ready   (rd_req_ready[3]),
    .rd_valid       (rd_valid[3]),
    .rd_data        (rd_data[3]),
    .link_req_valid (link_req_valid[3]),
    .link_req_block (link_req_block[3]),
    .link_req_ready (link_req_ready[3]),
    .link_rsp_valid (link_rsp_valid[3]),
    .link_rsp_next  (link_rsp_next),
    .retire         (lane_retire[3]),
    .pdu_valid      (pdu3_valid),
    .pdu_ready      (pdu3_ready),
    .pdu_data       (pdu3_data),
    .pdu_be         (pdu3_be),
    .pdu_first      (pdu3_first),
    .pdu_last       (pdu3_last),
    .pdu_eog        (pdu3_eog),
    .pdu_carrier    (pdu3_carrier),
    .pdu_pad        (pdu3_pad),
    .ring_in        (ring[3]),
    .ring_out       (ring[4])
  );

  logic unused_spine;
  assign unused_spine = ^{entry_open, scan_in[15:12]};

endmodule
