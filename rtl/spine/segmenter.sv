// Segmenter: serves lane queue heads and cuts their ranges into pieces.
module segmenter
  import rlc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // LANE QUEUE HEADS
  input  logic [LANES-1:0]              head_valid,
  input  logic [LANES-1:0][7:0]         head_bearer,
  input  logic [LANES-1:0][3:0]         head_carrier,
  input  logic [LANES-1:0][15:0]        head_len,
  input  logic [LANES-1:0][15:0]        head_budget,
  input  logic [LANES-1:0][7:0]         head_num,
  input  logic [LANES-1:0][8:0]         head_age,
  output logic [LANES-1:0]              head_pop,
  input  logic [LANES-1:0]              lane_retire,

  // PIECES TO THE LANES
  output logic [LANES-1:0]              job_valid,
  output logic [7:0]                    job_block,
  output logic [6:0]                    job_offset,
  output logic [13:0]                   job_len,
  output logic [17:0]                   job_sn,
  output logic [15:0]                   job_so,
  output logic [1:0]                    job_si,
  output logic [5:0]                    job_lcid,
  output logic                          job_sn18,
  output logic [3:0]                    job_carrier,
  output logic                          job_eog,
  output logic [15:0]                   job_pad,

  // BEARER TABLE STATE
  input  logic [ABT_ENTRIES-1:0]        entry_valid,
  input  logic [ABT_ENTRIES-1:0][7:0]   entry_bearer,
  input  logic [ABT_ENTRIES-1:0][5:0]   entry_lcid,
  input  logic [ABT_ENTRIES-1:0]        entry_sn18,
  input  logic [ABT_ENTRIES-1:0][2:0]   entry_cursor,
  input  logic [ABT_ENTRIES-1:0][2:0]   entry_tail,
  input  logic [ABT_ENTRIES-1:0][13:0]  entry_offset,
  input  logic [ABT_ENTRIES-1:0][17:0]  entry_sn,
  input  logic [ABT_ENTRIES-1:0]        entry_loaded,
  input  logic [ABT_ENTRIES-1:0][7:0]   entry_first,
  input  logic [ABT_ENTRIES-1:0][7:0]   entry_last,
  input  logic [ABT_ENTRIES-1:0][13:0]  entry_length,
  input  logic [ABT_ENTRIES-1:0][7:0]   entry_block,
  input  logic [ABT_ENTRIES-1:0][3:0]   entry_lanes,
  input  logic [ABT_ENTRIES-1:0][8:0]   entry_next_serve,
  input  logic [ABT_ENTRIES-1:0][8:0]   entry_pending,
  input  logic [ABT_ENTRIES-1:0]        entry_flush,
  input  logic [ABT_ENTRIES-1:0][6:0]   entry_walk,
  input  logic [ABT_ENTRIES-1:0]        loader_entry,

  // BEARER TABLE UPDATES
  output logic                          seg_we,
  output logic [ABT_ENTRIES-1:0]        seg_entry,
  output logic [2:0]                    seg_cursor,
  output logic [13:0]                   seg_offset,
  output logic [17:0]                   seg_sn,
  output logic                          seg_loaded,
  output logic [7:0]                    seg_first,
  output logic [7:0]                    seg_last,
  output logic [13:0]                   seg_length,
  output logic [7:0]                    seg_block,
  output logic [3:0]                    seg_lanes,
  output logic [6:0]                    seg_walk,
  output logic                          seg_served,
  output logic                          seg_served_data,
  output logic [ABT_ENTRIES-1:0]        seg_served_entry,
  output logic [1:0]                    seg_served_lane,
  output logic                          seg_flush_done,
  output logic [ABT_ENTRIES-1:0]        seg_refs,
  output logic                          seg_fill_req,   // a head's bearer is parked
  output logic [7:0]                    seg_fill_bearer,
  output logic [ABT_ENTRIES-1:0]        head_refs,
  output logic [ABT_ENTRIES-1:0]        flush_entry,    // flush running, ingress holds off
  output logic                          clear_valid,
  output logic [ABT_ENTRIES-1:0]        clear_entry,

  // DESCRIPTOR LIST
  output logic                          desc_req,
  output logic [10:0]                   desc_addr,
  input  logic                          desc_grant,
  input  logic [38:0]                   desc_rdata,

  // RETIRE TABLE
  output logic                          retire_push,
  output logic [7:0]                    retire_first,
  output logic [7:0]                    retire_last,
  output logic [6:0]                    retire_blocks,
  output logic [3:0]                    retire_lanes,
  input  logic                          retire_ready,
  output logic [LANES-1:0]              piece_sent
);

  localparam int E = ABT_ENTRIES;
  localparam int HELD = 3;            // descriptors read ahead, covering the read latency

  // JOB CREDITS
  logic [LANES-1:0]      retire_q;
  logic [LANES-1:0][4:0] credits;
  logic [LANES-1:0]      sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_q <= '0;
    end else begin
      retire_q <= lane_retire;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < LANES; p++) begin
        credits[p] <= 5'(LANE_JOBS);
      end
    end else begin
      for (int p = 0; p < LANES; p++) begin
        credits[p] <= credits[p] + {4'd0, retire_q[p]} - {4'd0, sent[p]};
      end
    end
  end

  assign piece_sent = sent;

  // HEAD REGISTERS
  logic [LANES-1:0]       hq_valid;
  logic [LANES-1:0][7:0]  hq_bearer;
  logic [LANES-1:0][3:0]  hq_carrier;
  logic [LANES-1:0][15:0] hq_len;
  logic [LANES-1:0]       hq_data;        // the head reserved bytes
  logic [LANES-1:0][15:0] hq_budget;
  logic [LANES-1:0][7:0]  hq_num;
  logic [LANES-1:0][8:0]  hq_age;
  logic [LANES-1:0][1:0]  shadow;         // cycles in which a popped head still shows
  logic [LANES-1:0]       pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hq_valid <= '0;
      shadow <= '0;
      head_pop <= '0;
    end else begin
      hq_valid <= head_valid;
      head_pop <= pick;
      for (int p = 0; p < LANES; p++) begin
        if (pick[p]) begin
          shadow[p] <= 2'd2;
        end else if (shadow[p] != 2'd0) begin
          shadow[p] <= shadow[p] - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    hq_bearer <= head_bearer;
    hq_carrier <= head_carrier;
    hq_len <= head_len;
    for (int p = 0; p < LANES; p++) begin
      hq_data[p] <= (head_len[p] != 16'd0);
    end
    hq_budget <= head_budget;
    hq_num <= head_num;
    hq_age <= head_age;
  end

  // EXECUTE STATE
  typedef enum logic [1:0] {X_IDLE, X_RANGE, X_FLUSH} exec_mode_t;

  exec_mode_t   mode;
  logic [1:0]   x_lane;
  logic [E-1:0] x_entry;
  logic [15:0]  x_remain;
  logic [16:0]  x_left;           // budget less the bytes of the pieces sent
  logic [15:0]  x_budget;
  logic [3:0]   x_carrier;
  logic         x_first;
  logic         x_data;           // the range reserved bytes
  logic         x_done;           // the range or flush ends this cycle
  logic         start_range;
  logic         start_flush;

  // HEAD ELIGIBILITY
  logic [LANES-1:0][E-1:0] head_match;
  logic [LANES-1:0]        eligible;
  logic [LANES-1:0]        older [LANES];
  logic [LANES-1:0]        unused_difference [LANES];
  logic [LANES-1:0]        unused_serve;
  logic                    accept_new;
  logic [LANES-1:0][13:0]  lane_offset;
  logic [LANES-1:0][13:0]  lane_length;
  logic [LANES-1:0]        lane_sn18;

  // NEXT RANGE
  // A head picked while a range runs waits here, so that the pick never
  // waits on the running range's end, which is known late in the cycle.
  logic         n_valid;
  logic [1:0]   n_lane;
  logic [E-1:0] n_entry;
  logic [15:0]  n_remain;
  logic [15:0]  n_budget;
  logic [3:0]   n_carrier;
  logic         n_data;
  logic [13:0]  n_offset;
  logic [13:0]  n_length;
  logic         n_sn18;
  logic         x_load;           // the execute registers take a range
  logic         x_from_next;

  assign accept_new = !n_valid;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      logic [8:0] serve;
      logic       ready;
      logic [2:0] queued;
      logic [4:0] need;
      serve = '0;
      ready = 1'b0;
      queued = '0;
      lane_offset[p] = '0;
      lane_length[p] = '0;
      lane_sn18[p] = 1'b0;
      for (int e = 0; e < E; e++) begin
        head_match[p][e] = entry_valid[e] && (entry_bearer[e] == hq_bearer[p]);
        if (head_match[p][e]) begin
          serve = entry_next_serve[e];
          lane_offset[p] = entry_offset[e];
          lane_length[p] = entry_length[e];
          lane_sn18[p] = entry_sn18[e];
          ready = entry_loaded[e] && (entry_walk[e] == 7'd0);
          queued = entry_tail[e] - entry_cursor[e];
        end
      end
      if (queued == 3'd0) begin
        need = 5'd1;
      end else if ({2'b00, queued} > 5'(LANE_JOBS)) begin
        need = 5'(LANE_JOBS);
      end else begin
        need = {2'b00, queued};
      end
      unused_serve[p] = serve[8];
      eligible[p] = hq_valid[p] && (shadow[p] == 2'd0) && (head_match[p] != '0)
                 && (serve[7:0] == hq_num[p]) && (credits[p] >= need)
                 && (ready || !hq_data[p]);
    end
  end

  // Ages are compared modulo 512; fewer than 256 reservations are ever outstanding
  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      for (int q = 0; q < LANES; q++) begin
        logic [8:0] difference;
        difference = hq_age[p] - hq_age[q];
        older[p][q] = (p == q) || !eligible[q] || difference[8];
        unused_difference[p][q] = ^difference[7:0];
      end
    end
  end

  // PARKED HEADS
  // A bearer evicted with reservations pending is asked for again when one
  // of them reaches a lane's head. Bearers at a head are never parked.
  logic [LANES-1:0] parked_head;

  always_comb begin
    head_refs = '0;
    for (int p = 0; p < LANES; p++) begin
      parked_head[p] = hq_valid[p] && (shadow[p] == 2'd0) && (credits[p] != 5'd0) && (head_match[p] == '0);
      head_refs = head_refs | (head_match[p] & {E{hq_valid[p]}});
    end
    seg_fill_req = (parked_head != '0);
    seg_fill_bearer = hq_bearer[0];
    for (int p = LANES - 1; p >= 0; p--) begin
      if (parked_head[p]) begin
        seg_fill_bearer = hq_bearer[p];
      end
    end
  end

  // FLUSH SELECTION
  logic [E-1:0] flush_ready;
  logic [E-1:0] flush_pick;

  for (genvar e = 0; e < E; e++) begin : g_flush_ready
    assign flush_ready[e] = entry_valid[e] && entry_flush[e] && (entry_pending[e] == 9'd0)
                         && (entry_walk[e] == 7'd0) && !loader_entry[e];
  end

  always_comb begin
    flush_pick = '0;
    for (int e = E - 1; e >= 0; e--) begin
      if (flush_ready[e]) begin
        flush_pick = '0;
        flush_pick[e] = 1'b1;
      end
    end
  end

  assign start_flush = (mode == X_IDLE) && !n_valid && (flush_pick != '0);

  always_comb begin
    pick = '0;
    if (accept_new && !start_flush) begin
      for (int p = 0; p < LANES; p++) begin
        pick[p] = eligible[p] && (&older[p]);
      end
    end
  end

  assign start_range = (pick != '0);

  logic [1:0]   pick_lane;
  logic [E-1:0] pick_entry;
  logic [15:0]  pick_len;
  logic [15:0]  pick_budget;
  logic [3:0]   pick_carrier;
  logic         pick_data;
  logic [13:0]  pick_offset;
  logic [13:0]  pick_length;
  logic         pick_sn18;

  always_comb begin
    pick_lane = '0;
    pick_entry = '0;
    pick_len = '0;
    pick_budget = '0;
    pick_carrier = '0;
    pick_data = 1'b0;
    pick_offset = '0;
    pick_length = '0;
    pick_sn18 = 1'b0;
    for (int p = 0; p < LANES; p++) begin
      pick_lane = pick_lane | (pick[p] ? 2'(p) : 2'd0);
      pick_entry = pick_entry | (head_match[p] & {E{pick[p]}});
      pick_len = pick_len | (hq_len[p] & {16{pick[p]}});
      pick_budget = pick_budget | (hq_budget[p] & {16{pick[p]}});
      pick_carrier = pick_carrier | (hq_carrier[p] & {4{pick[p]}});
      pick_data = pick_data | (hq_data[p] & pick[p]);
      pick_offset = pick_offset | (lane_offset[p] & {14{pick[p]}});
      pick_length = pick_length | (lane_length[p] & {14{pick[p]}});
      pick_sn18 = pick_sn18 | (lane_sn18[p] & pick[p]);
    end
  end

  // ENTRY READ
  logic [7:0]  cur_bearer;
  logic [5:0]  cur_lcid;
  logic        abt_sn18;
  logic [2:0]  cur_cursor;
  logic [2:0]  cur_tail;
  logic [13:0] abt_offset;
  logic [17:0] cur_sn;
  logic        cur_loaded;
  logic [7:0]  cur_first;
  logic [7:0]  cur_last;
  logic [13:0] abt_length;
  logic [7:0]  cur_block;
  logic [3:0]  cur_lanes;

  always_comb begin
    cur_bearer = '0;
    cur_lcid = '0;
    abt_sn18 = 1'b0;
    cur_cursor = '0;
    cur_tail = '0;
    abt_offset = '0;
    cur_sn = '0;
    cur_loaded = 1'b0;
    cur_first = '0;
    cur_last = '0;
    abt_length = '0;
    cur_block = '0;
    cur_lanes = '0;
    for (int e = 0; e < E; e++) begin
      if (x_entry[e]) begin
        cur_bearer = entry_bearer[e];
        cur_lcid = entry_lcid[e];
        abt_sn18 = entry_sn18[e];
        cur_cursor = entry_cursor[e];
        cur_tail = entry_tail[e];
        abt_offset = entry_offset[e];
        cur_sn = entry_sn[e];
        cur_loaded = entry_loaded[e];
        cur_first = entry_first[e];
        cur_last = entry_last[e];
        abt_length = entry_length[e];
        cur_block = entry_block[e];
        cur_lanes = entry_lanes[e];
      end
    end
  end

  // LOCAL COPIES
  // The offset, length and SN size that the piece arithmetic needs are kept
  // here as well as in the table, so the arithmetic starts from registers
  // and not from the table's 16:1 mux.
  logic [13:0] x_offset;
  logic [13:0] x_length;
  logic        x_sn18;
  logic [13:0] cur_offset;
  logic [13:0] cur_length;
  logic        cur_sn18;

  assign cur_offset = x_offset;
  assign cur_length = x_length;
  assign cur_sn18 = x_sn18;

  // PIECE ARITHMETIC
  // Every quantity below is formed straight from the offset, length and
  // remaining bytes, in parallel, so that no adder waits for another.
  logic signed [19:0] s_offset;
  logic signed [19:0] s_length;
  logic signed [19:0] s_remain;
  logic signed [19:0] s_header;
  logic signed [19:0] s_left;
  logic signed [19:0] end_sum;          // remain + offset - H - length
  logic signed [19:0] eog_sum;          // the same less H
  logic signed [19:0] head_sum;         // offset + remain - H
  logic signed [19:0] tail_len;         // length - offset + H
  logic signed [19:0] pad_end_so;
  logic signed [19:0] pad_end;
  logic signed [19:0] pad_mid_so;
  logic signed [19:0] pad_mid;
  logic [2:0]  header;
  logic        ends;
  logic        has_so;
  logic        eog;
  logic        empty_range;
  logic [13:0] payload_start;
  logic [13:0] payload_len;
  logic [13:0] payload_end;
  logic [15:0] pad;
  logic [16:0] left_next;
  logic [15:0] remain_next;
  logic [13:0] offset_next;
  logic [6:0]  walk_steps;
  logic [17:0] sn_next;
  logic [6:0]  sdu_blocks;

  assign header = cur_sn18 ? 3'd6 : 3'd5;
  assign s_offset = 20'(cur_offset);
  assign s_length = 20'(cur_length);
  assign s_remain = 20'(x_remain);
  assign s_header = 20'(header);
  assign s_left = 20'(x_left);

  // Header constants are folded so that no sum has more than four terms
  logic signed [19:0] s_two_headers;
  logic signed [19:0] s_header_so;

  assign s_two_headers = cur_sn18 ? 20'sd12 : 20'sd10;
  assign s_header_so = cur_sn18 ? 20'sd8 : 20'sd7;
  assign end_sum = s_remain + s_offset - s_header - s_length;
  assign eog_sum = s_remain + s_offset - s_two_headers - s_length;
  assign head_sum = s_offset + s_remain - s_header;
  assign tail_len = s_length - s_offset + s_header;
  assign pad_end_so = s_left - s_length + s_offset - (s_two_headers + 20'sd2);
  assign pad_end = s_left - s_header - s_length;
  assign pad_mid_so = s_left - s_header_so - s_remain;
  assign pad_mid = s_left - s_offset - s_remain;

  assign ends = !end_sum[19];
  assign eog = !ends || (eog_sum <= 20'sd0);
  assign has_so = (cur_offset > 14'(header));
  assign empty_range = x_first && ((x_remain == 16'd0) || (head_sum <= 20'sd0));
  assign payload_start = has_so ? (cur_offset - 14'(header)) : 14'd0;
  assign payload_end = head_sum[13:0];

  always_comb begin
    if (ends) begin
      payload_len = has_so ? tail_len[13:0] : cur_length;
    end else begin
      payload_len = has_so ? x_remain[13:0] : head_sum[13:0];
    end
    if (empty_range) begin
      left_next = x_left;
    end else if (ends) begin
      left_next = has_so ? pad_end_so[16:0] : pad_end[16:0];
    end else begin
      left_next = has_so ? pad_mid_so[16:0] : pad_mid[16:0];
    end
  end

  assign pad = left_next[15:0];
  assign remain_next = ends ? end_sum[15:0] : 16'd0;
  assign offset_next = ends ? (eog ? end_sum[13:0] : 14'd0) : (cur_offset + x_remain[13:0]);
  assign walk_steps = payload_end[13:7] - payload_start[13:7];
  assign sn_next = cur_sn18 ? (cur_sn + 18'd1) : {6'd0, cur_sn[11:0] + 12'd1};
  assign sdu_blocks = 7'((15'(cur_length) + 15'd127) >> 7);

  // FLUSH REGISTERS
  logic [2:0] flush_slot;
  logic [2:0] flush_end;
  logic [2:0] flush_start_slot;
  logic [3:0] flush_lanes;
  logic       flush_issue;
  logic       flush_wait;
  logic       flush_push;
  logic       flush_last;

  // DESCRIPTOR READS
  // A range that goes on past its SDU reads the following slots ahead,
  // up to three held or in flight, so that it can move to the next SDU
  // without a pause. Reads of an earlier range are dropped by their tag.
  logic [1:0]  fly_valid;          // granted one cycle ago, arriving now
  logic [2:0]  fly_slot [2];
  logic        fly_flush [2];
  logic        fly_tag [2];
  logic        range_tag;
  logic        want_read;
  logic [2:0]  want_slot;
  logic        read_arrives;
  logic        arrival_current;
  logic [2:0]  arrival_slot;
  logic        prefetch_hit;
  logic [2:0]  ahead_count;        // held and in flight for this range
  logic [1:0]  held_count;
  logic [2:0]  held_slot [HELD];
  logic [38:0] held_desc [HELD];
  logic        next_ready;         // the descriptor after the cursor is at hand
  logic [38:0] next_desc;
  logic        held_pop;
  logic        held_push;

  assign read_arrives = fly_valid[1];
  assign arrival_slot = fly_slot[1];
  assign arrival_current = fly_valid[1] && !fly_flush[1] && (fly_tag[1] == range_tag) && (mode == X_RANGE);
  assign ahead_count = {1'b0, held_count} + {2'b00, fly_valid[0] && !fly_flush[0] && (fly_tag[0] == range_tag)}
                                          + {2'b00, arrival_current};
  assign prefetch_hit = arrival_current && !cur_loaded && (arrival_slot == cur_cursor);

  always_comb begin
    want_read = 1'b0;
    want_slot = cur_cursor + {2'b00, cur_loaded} + ahead_count;
    if (mode == X_RANGE) begin
      want_read = !empty_range && (ahead_count < 3'(HELD)) && (want_slot != cur_tail)
               && (!cur_loaded || (end_sum > s_header));
    end else if (mode == X_FLUSH) begin
      want_read = flush_issue;
      want_slot = flush_slot;
    end
  end

  assign desc_req = want_read;
  assign desc_addr = {cur_bearer, want_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fly_valid <= '0;
    end else begin
      fly_valid <= {fly_valid[0], desc_req && desc_grant};
    end
  end

  always_ff @(posedge clk) begin
    fly_slot[1] <= fly_slot[0];
    fly_flush[1] <= fly_flush[0];
    fly_tag[1] <= fly_tag[0];
    fly_slot[0] <= want_slot;
    fly_flush[0] <= (mode == X_FLUSH);
    fly_tag[0] <= range_tag;
  end

  // Held descriptors, oldest first
  logic [1:0] held_after_pop;

  assign next_ready = (held_count != 2'd0) || (arrival_current && cur_loaded && (arrival_slot == cur_cursor + 3'd1));
  assign next_desc = (held_count != 2'd0) ? held_desc[0] : desc_rdata;
  assign held_push = arrival_current && !prefetch_hit && !((held_count == 2'd0) && held_pop);
  assign held_after_pop = held_count - {1'b0, held_pop && (held_count != 2'd0)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
      range_tag <= 1'b0;
    end else if (start_flush || x_load || x_done) begin
      held_count <= '0;
      range_tag <= !range_tag;
    end else begin
      held_count <= held_after_pop + {1'b0, held_push};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HELD; i++) begin
      if (held_push && (held_after_pop == 2'(i))) begin
        held_slot[i] <= arrival_slot;
        held_desc[i] <= desc_rdata;
      end else if (held_pop && (held_count != 2'd0) && (i < HELD - 1)) begin
        held_slot[i] <= held_slot[i + 1];
        held_desc[i] <= held_desc[i + 1];
      end
    end
  end

  // FLUSH STATE

  // Only the flush pushes while it runs, so room seen at the read is still there at the push
  assign flush_issue = (mode == X_FLUSH) && !flush_wait && (flush_slot != flush_end) && retire_ready;
  assign flush_push = (mode == X_FLUSH) && read_arrives && fly_flush[1];
  assign flush_last = (flush_slot + 3'd1 == flush_end);

  // STEP
  logic step;
  logic step_empty;
  logic stall;

  // Every stall reason comes from a register, so that the step does not
  // wait for the piece arithmetic. A full retire table stalls every piece,
  // not only one that ends its SDU.
  assign stall = (credits[x_lane] == 5'd0) || !retire_ready || (!cur_loaded && x_data);
  assign step = (mode == X_RANGE) && !stall && !prefetch_hit;
  assign step_empty = step && empty_range;
  assign held_pop = step && !empty_range && ends && next_ready;

  always_comb begin
    x_done = 1'b0;
    if (mode == X_RANGE) begin
      x_done = step && (empty_range || eog);
    end else if (mode == X_FLUSH) begin
      x_done = (flush_slot == flush_end) || (flush_push && flush_last);
    end
  end

  always_comb begin
    sent = '0;
    if (step) begin
      sent[x_lane] = 1'b1;
    end
  end

  // PIECE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= '0;
    end else begin
      job_valid <= sent;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      job_block <= cur_block;
      job_offset <= payload_start[6:0];
      job_len <= step_empty ? 14'd0 : payload_len;
      job_sn <= cur_sn;
      job_so <= {2'b00, payload_start};
      job_si <= {has_so, !ends};
      job_lcid <= cur_lcid;
      job_sn18 <= cur_sn18;
      job_carrier <= x_carrier;
      job_eog <= step_empty || eog;
      job_pad <= step_empty ? x_budget : (eog ? pad : 16'd0);
    end
  end

  // EXECUTE CONTROL
  assign x_from_next = n_valid;
  assign x_load = ((mode == X_IDLE) && start_range) || (x_done && (n_valid || start_range));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= X_IDLE;
      x_entry <= '0;
      flush_wait <= 1'b0;
      n_valid <= 1'b0;
    end else begin
      if (start_flush) begin
        mode <= X_FLUSH;
        x_entry <= flush_pick;
        flush_wait <= 1'b0;
      end else if (x_load) begin
        mode <= X_RANGE;
        x_entry <= x_from_next ? n_entry : pick_entry;
      end else if (x_done) begin
        mode <= X_IDLE;
        x_entry <= '0;
      end
      if (n_valid) begin
        n_valid <= !x_done;
      end else begin
        n_valid <= start_range && (mode != X_IDLE) && !x_done;
      end
      if (mode == X_FLUSH) begin
        if (desc_req && desc_grant) begin
          flush_wait <= 1'b1;
        end else if (flush_push) begin
          flush_wait <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_range) begin
      n_lane <= pick_lane;
      n_entry <= pick_entry;
      n_remain <= pick_len;
      n_budget <= pick_budget;
      n_carrier <= pick_carrier;
      n_data <= pick_data;
      n_offset <= pick_offset;
      n_length <= pick_length;
      n_sn18 <= pick_sn18;
    end
  end

  always_ff @(posedge clk) begin
    if (x_load) begin
      x_lane <= x_from_next ? n_lane : pick_lane;
      x_remain <= x_from_next ? n_remain : pick_len;
      x_left <= {1'b0, x_from_next ? n_budget : pick_budget};
      x_budget <= x_from_next ? n_budget : pick_budget;
      x_carrier <= x_from_next ? n_carrier : pick_carrier;
      x_data <= x_from_next ? n_data : pick_data;
      x_first <= 1'b1;
    end else if (step) begin
      x_remain <= remain_next;
      x_left <= left_next;
      x_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (x_load) begin
      x_offset <= x_from_next ? n_offset : pick_offset;
      x_length <= x_from_next ? n_length : pick_length;
      x_sn18 <= x_from_next ? n_sn18 : pick_sn18;
    end else if (prefetch_hit) begin
      x_length <= desc_rdata[22:9];
    end else if (step && !empty_range) begin
      x_offset <= offset_next;
      if (ends) begin
        x_length <= next_desc[22:9];
      end
    end
  end

  // Flush bookkeeping: the flush start moves the cursor at once, and the
  // passed slots are then read one by one into the retire table.
  logic [2:0] flush_pick_cursor;
  logic [2:0] flush_pick_tail;
  logic [3:0] flush_pick_lanes;

  always_comb begin
    flush_pick_cursor = '0;
    flush_pick_tail = '0;
    flush_pick_lanes = '0;
    for (int e = 0; e < E; e++) begin
      if (flush_pick[e]) begin
        flush_pick_cursor = entry_cursor[e];
        flush_pick_tail = entry_tail[e];
        flush_pick_lanes = entry_lanes[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_flush) begin
      flush_slot <= flush_pick_cursor;
      flush_start_slot <= flush_pick_cursor;
      flush_end <= flush_pick_tail;
      flush_lanes <= flush_pick_lanes;
    end else if (flush_push) begin
      flush_slot <= flush_slot + 3'd1;
    end
  end

  // The flush writes the entry in its first cycle, read from the pick
  logic        flush_first;
  logic [2:0]  flush_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_first <= 1'b0;
    end else begin
      flush_first <= start_flush;
    end
  end

  assign flush_count = cur_tail - cur_cursor;

  // BEARER TABLE WRITES
  always_comb begin
    seg_we = 1'b0;
    seg_entry = x_entry;
    seg_cursor = cur_cursor;
    seg_offset = abt_offset;
    seg_sn = cur_sn;
    seg_loaded = cur_loaded;
    seg_first = cur_first;
    seg_last = cur_last;
    seg_length = abt_length;
    seg_block = cur_block;
    seg_lanes = cur_lanes;
    seg_walk = '0;
    clear_valid = 1'b0;
    if (mode == X_FLUSH && flush_first) begin
      seg_we = 1'b1;
      seg_cursor = cur_tail;
      seg_offset = '0;
      seg_loaded = 1'b0;
      seg_lanes = '0;
      if (abt_sn18) begin
        seg_sn = cur_sn + {15'd0, flush_count};
      end else begin
        seg_sn = {6'd0, cur_sn[11:0] + {9'd0, flush_count}};
      end
      clear_valid = 1'b1;
    end else if (prefetch_hit) begin
      seg_we = 1'b1;
      seg_loaded = 1'b1;
      seg_first = desc_rdata[38:31];
      seg_last = desc_rdata[30:23];
      seg_length = desc_rdata[22:9];
      seg_block = desc_rdata[7:0];
      seg_lanes = cur_lanes | {desc_rdata[8], 3'b000};
    end else if (step_empty) begin
      // An empty range without bytes changes nothing, and its copies may be stale
      seg_we = x_data;
      seg_offset = cur_offset + x_remain[13:0];
    end else if (step && ends) begin
      seg_we = 1'b1;
      seg_cursor = cur_cursor + 3'd1;
      seg_offset = offset_next;
      seg_sn = sn_next;
      seg_loaded = next_ready;
      seg_first = next_desc[38:31];
      seg_last = next_desc[30:23];
      seg_length = next_desc[22:9];
      seg_block = next_desc[7:0];
      seg_lanes = {next_desc[8] && next_ready, 3'b000};
    end else if (step) begin
      seg_we = 1'b1;
      seg_offset = offset_next;
      seg_lanes = cur_lanes | (4'd1 << x_lane);
      seg_walk = walk_steps;
    end
  end

  assign clear_entry = x_entry;
  // The end of a range reaches the table a cycle late; the entry stays
  // pinned meanwhile because its reservation numbers still differ.
  logic         served_q;
  logic         served_data_q;
  logic [E-1:0] served_entry_q;
  logic [1:0]   served_lane_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served_q <= 1'b0;
    end else begin
      served_q <= (mode == X_RANGE) && x_done;
    end
  end

  always_ff @(posedge clk) begin
    served_data_q <= x_data;
    served_entry_q <= x_entry;
    served_lane_q <= x_lane;
  end

  assign seg_served = served_q;
  assign seg_served_data = served_q && served_data_q;
  assign seg_served_entry = served_entry_q;
  assign seg_served_lane = served_lane_q;
  assign seg_flush_done = (mode == X_FLUSH) && x_done;
  assign seg_refs = x_entry | (n_valid ? n_entry : '0);
  assign flush_entry = (mode == X_FLUSH) ? x_entry : '0;

  // RETIRE PUSHES
  always_comb begin
    retire_push = 1'b0;
    retire_first = cur_first;
    retire_last = cur_last;
    retire_blocks = sdu_blocks;
    retire_lanes = cur_lanes | (4'd1 << x_lane);
    if (flush_push) begin
      retire_push = 1'b1;
      retire_first = desc_rdata[38:31];
      retire_last = desc_rdata[30:23];
      retire_blocks = 7'((15'(desc_rdata[22:9]) + 15'd127) >> 7);
      retire_lanes = (flush_slot == flush_start_slot) ? (flush_lanes | {desc_rdata[8], 3'b000}) : 4'd0;
    end else if (step && !empty_range && ends) begin
      retire_push = 1'b1;
    end
  end

  // CHECKS
  // Each check is judged from the second edge on and skips reset edges. Before the first edge
  // the synchronized reset is as random as the state, so a check in that cycle proves nothing.
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(held_pop && (held_count != 2'd0)) || (held_slot[0] == cur_cursor + 3'd1));
  assert property (@(posedge clk) 1'b1 |=> !rst_n || (mode != X_RANGE) || (x_entry != '0));

  logic unused_segmenter;
  assign unused_segmenter = ^{payload_end[6:0], pad_end_so[19:17], pad_end[19:17], pad_mid_so[19:17],
                              pad_mid[19:17], end_sum[19:16], tail_len[19:14], head_sum[19:14], left_next[16],
                              x_remain[15:14]};

endmodule
