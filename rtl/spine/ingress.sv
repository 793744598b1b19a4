// Ingress: writes SDUs from the stream into free blocks and queues them on their bearer.
module ingress
  import rlc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          hold,
  input  logic                          filling,

  // STREAM
  input  logic                          sdu_tvalid,
  output logic                          sdu_tready,
  input  logic [127:0]                  sdu_tdata,
  input  logic [15:0]                   sdu_tkeep,
  input  logic                          sdu_tlast,
  input  logic [7:0]                    sdu_tuser,

  // BEARER TABLE
  input  logic [ABT_ENTRIES-1:0]        entry_valid,
  input  logic [ABT_ENTRIES-1:0][7:0]   entry_bearer,
  input  logic [ABT_ENTRIES-1:0]        entry_sn18,
  input  logic [ABT_ENTRIES-1:0][2:0]   entry_cursor,
  input  logic [ABT_ENTRIES-1:0][2:0]   entry_tail,
  input  logic [ABT_ENTRIES-1:0]        flush_entry,
  output logic                          fill_req,
  output logic [7:0]                    fill_bearer,
  output logic [ABT_ENTRIES-1:0]        entry_refs,
  output logic                          open,
  output logic [ABT_ENTRIES-1:0]        open_entry,
  output logic                          close,
  output logic [ABT_ENTRIES-1:0]        close_entry,

  // CREDIT TO THE ARBITER
  output logic                          credit_valid,
  output logic [15:0]                   credit_value,

  // FREE LIST
  output logic                          pop_req,
  input  logic                          pop_grant,
  input  logic [7:0]                    pop_block,
  input  logic [8:0]                    free_count,

  // BANK WRITE
  output logic                          wr_req,
  output logic [2:0]                    wr_bank,
  output logic [7:0]                    wr_row,
  output logic [127:0]                  wr_data,
  input  logic                          wr_grant,

  // DESCRIPTOR WRITE
  output logic                          desc_req,
  output logic [10:0]                   desc_addr,
  output logic [38:0]                   desc_wdata,
  input  logic                          desc_grant
);

  localparam int E = ABT_ENTRIES;
  localparam int W = 128 + 16 + 1 + 8;

  // PIN REGISTER AND SKID
  logic         pin_valid;
  logic [W-1:0] pin_beat;
  logic [W-1:0] skid [2];
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         accept;
  logic         ready_q;
  logic         take;
  logic         push;
  logic         pop;
  logic         beat_valid;
  logic [W-1:0] beat;
  logic         next_needs_block;   // the next beat to be accepted opens a block
  logic         blocks_left;        // a free block is left for it

  assign accept = sdu_tvalid && ready_q;
  assign sdu_tready = ready_q && rst_n;   // low from the reset's assertion on

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pin_beat <= {sdu_tuser, sdu_tlast, sdu_tkeep, sdu_tdata};
    end
  end

  assign beat_valid = pin_valid || (skid_count != 2'd0);
  assign beat = (skid_count != 2'd0) ? skid[0] : pin_beat;
  assign pop = take && (skid_count != 2'd0);
  assign push = pin_valid && !(take && (skid_count == 2'd0));
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      ready_q <= !hold && (({1'b0, skid_count_next} + {2'b00, accept}) <= 3'd1)
              && (!next_needs_block || blocks_left);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (push && (skid_count == 2'd1)) begin
        skid[0] <= pin_beat;
      end else begin
        skid[0] <= skid[1];
      end
      if (push && (skid_count == 2'd2)) begin
        skid[1] <= pin_beat;
      end
    end else if (push) begin
      if (skid_count == 2'd0) begin
        skid[0] <= pin_beat;
      end else begin
        skid[1] <= pin_beat;
      end
    end
  end

  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic [7:0]   beat_user;

  assign {beat_user, beat_last, beat_keep, beat_data} = beat;

  // SDU STATE
  logic         w_valid;          // a beat waits for its bank
  logic         in_sdu;
  logic         closing;          // descriptor write and credit still to come
  logic [E-1:0] sdu_entry;
  logic [7:0]   sdu_bearer;
  logic [2:0]   sdu_header;
  logic [9:0]   sdu_beat;
  logic [7:0]   sdu_block;
  logic [7:0]   sdu_first;
  logic [13:0]  sdu_length;

  // OPENING LOOKUP
  logic [E-1:0] match;
  logic         hit;
  logic [2:0]   queued;
  logic         match_sn18;
  logic         open_ok;

  always_comb begin
    queued = '0;
    match_sn18 = 1'b0;
    for (int e = 0; e < E; e++) begin
      match[e] = entry_valid[e] && (entry_bearer[e] == beat_user);
      if (match[e]) begin
        queued = entry_tail[e] - entry_cursor[e];
        match_sn18 = entry_sn18[e];
      end
    end
  end

  assign hit = (match != '0);
  assign open_ok = hit && (queued != 3'(SLOTS - 1)) && ((match & flush_entry) == '0);

  logic first_beat;
  logic need_block;
  logic write_free;               // the write stage can take a beat
  logic spare_valid;              // a block taken ahead from the free list
  logic [7:0] spare_block;
  logic may_go;

  // The next block is taken from the free list a cycle ahead of its beat,
  // so the free-list port never waits on the bank arbiter.
  assign first_beat = beat_valid && !in_sdu && !w_valid && !closing && !credit_valid;
  assign need_block = first_beat || (in_sdu && (sdu_beat[2:0] == 3'd0));
  // A new SDU is not opened while the bearer table fills an entry, so no
  // first beat can pin an entry under a fill that has chosen its victim.
  assign may_go = in_sdu || (first_beat && open_ok && !filling);
  assign pop_req = beat_valid && may_go && need_block && !spare_valid;
  assign take = beat_valid && may_go && write_free && (!need_block || spare_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (pop_grant) begin
      spare_valid <= 1'b1;
    end else if (take && need_block) begin
      spare_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_grant) begin
      spare_block <= pop_block;
    end
  end

  // BLOCKS OWED
  // A beat that opens a block is accepted only while a block is left for it
  // after those owed to the beats already accepted. Otherwise a last beat
  // could sit in the skid until the lanes free a block, and its SDU would
  // reach the bearer long after its tlast was accepted.
  logic [2:0] accept_index;       // beat of the SDU that the next accepted beat is, modulo 8
  logic [2:0] accept_index_next;
  logic       accept_needs_block;
  logic [1:0] owed;               // accepted beats that still need a block
  logic [2:0] owed_after;
  logic       taken_block;

  assign accept_needs_block = accept && (accept_index == 3'd0);
  assign accept_index_next = !accept ? accept_index : (sdu_tlast ? 3'd0 : accept_index + 3'd1);
  assign next_needs_block = (accept_index_next == 3'd0);
  assign taken_block = take && need_block;
  assign owed_after = {1'b0, owed} + {2'b00, accept_needs_block};
  assign blocks_left = ({1'b0, free_count} + {9'd0, spare_valid}) > {7'd0, owed_after};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_index <= 3'd0;
      owed <= 2'd0;
    end else begin
      accept_index <= accept_index_next;
      owed <= 2'(owed_after - {2'b00, taken_block});
    end
  end

  assign fill_req = first_beat && !hit && !hold;
  assign fill_bearer = beat_user;
  assign entry_refs = first_beat ? match : '0;
  assign open = take && first_beat;
  assign open_entry = match;

  // BEAT COUNT
  logic [4:0] keep_bytes;

  always_comb begin
    keep_bytes = '0;
    for (int i = 0; i < 16; i++) begin
      keep_bytes = keep_bytes + {4'd0, beat_keep[i]};
    end
  end

  // WRITE QUEUE
  // Two beats wait for their bank here. A beat is taken only when a
  // place is free at the start of the cycle, so the stream side never
  // waits on the bank arbiter's late answer.
  logic [2:0]   w_bank [2];
  logic [7:0]   w_row [2];
  logic [127:0] w_data [2];
  logic         w_last [2];
  logic [1:0]   w_count;
  logic [7:0]   block_now;
  logic [13:0]  length_now;
  logic [2:0]   bank_now;

  assign write_free = (w_count != 2'd2) && !closing;
  assign w_valid = (w_count != 2'd0);
  assign wr_req = w_valid;
  assign wr_bank = w_bank[0];
  assign wr_row = w_row[0];
  assign wr_data = w_data[0];
  assign block_now = need_block ? spare_block : sdu_block;
  assign length_now = (first_beat ? 14'd0 : sdu_length) + {9'd0, keep_bytes};
  assign bank_now = first_beat ? 3'd0 : sdu_beat[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_count <= '0;
      in_sdu <= 1'b0;
      closing <= 1'b0;
    end else begin
      w_count <= w_count + {1'b0, take} - {1'b0, wr_grant};
      if (take) begin
        in_sdu <= !beat_last;
      end
      if (wr_grant && w_last[0]) begin
        closing <= 1'b1;
      end else if (desc_grant) begin
        closing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_grant) begin
      w_bank[0] <= w_bank[1];
      w_row[0] <= w_row[1];
      w_data[0] <= w_data[1];
      w_last[0] <= w_last[1];
    end
    if (take) begin
      if (w_count == 2'd0 || (w_count == 2'd1 && wr_grant)) begin
        w_bank[0] <= bank_now;
        w_row[0] <= block_now;
        w_data[0] <= beat_data;
        w_last[0] <= beat_last;
      end else begin
        w_bank[1] <= bank_now;
        w_row[1] <= block_now;
        w_data[1] <= beat_data;
        w_last[1] <= beat_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      sdu_block <= block_now;
      sdu_length <= length_now;
      sdu_beat <= first_beat ? 10'd1 : (sdu_beat + 10'd1);
      if (first_beat) begin
        sdu_entry <= match;
        sdu_bearer <= beat_user;
        sdu_header <= match_sn18 ? 3'd6 : 3'd5;
        sdu_first <= spare_block;
      end
    end
  end

  // DESCRIPTOR AND CREDIT
  logic [2:0] sdu_tail;

  always_comb begin
    sdu_tail = '0;
    for (int e = 0; e < E; e++) begin
      if (sdu_entry[e]) begin
        sdu_tail = entry_tail[e];
      end
    end
  end

  assign desc_req = closing;
  assign desc_addr = {sdu_bearer, sdu_tail};
  assign desc_wdata = {sdu_first, sdu_block, sdu_length, 1'b0, sdu_first};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= closing && desc_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (closing && desc_grant) begin
      credit_value <= {2'b00, sdu_length} + {13'd0, sdu_header};
    end
  end

  assign close = credit_valid;
  assign close_entry = sdu_entry;

  // CHECKS
  // Judged from the second edge on, when the synchronized reset is no longer random.
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !pop_req || (free_count != 9'd0));

endmodule
