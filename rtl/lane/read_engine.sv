// Bank reads and next-block lookups for the lane's pieces, in piece order.
module read_engine (
  input  logic         clk,
  input  logic         rst_n,

  // NEXT PIECE
  input  logic         issue_valid,
  input  logic [7:0]   issue_block,
  input  logic [2:0]   issue_beat,
  input  logic [10:0]  issue_more,
  input  logic         issue_single,
  input  logic         issue_crosses,
  input  logic         issue_empty,
  input  logic [3:0]   issue_rot,
  input  logic         issue_flush,
  output logic         issue_take,

  input  logic         stop,

  // BANK READS
  output logic         rd_req_valid,
  output logic [7:0]   rd_req_block,
  output logic [2:0]   rd_req_beat,
  input  logic         rd_req_ready,

  // BLOCK LINKS
  output logic         link_req_valid,
  output logic [7:0]   link_req_block,
  input  logic         link_req_ready,
  input  logic         link_rsp_valid,
  input  logic [7:0]   link_rsp_next,

  // SLOT TOKENS, IN STEP WITH THE READ DATA
  output logic         token_data,    // a bank beat arrives now
  output logic         token_gap,     // no beat arrives, the aligner gets a free slot
  output logic         token_first,
  output logic         token_last,
  output logic         token_empty,   // the gap belongs to an empty piece
  output logic         token_flush,   // the piece ends with a flush slot
  output logic [3:0]   token_rot
);

  // CURRENT PIECE
  logic        busy;          // requests of the current piece remain
  logic [10:0] left;          // beats still to request
  logic [7:0]  pos_block;
  logic [2:0]  pos_beat;
  logic        pos_known;     // pos_block holds the block of the next request
  logic [3:0]  rot;
  logic        flush;
  logic        gap_pending;   // the current piece still owes its flush slot

  // LOOKUP STATE
  logic        link_have;
  logic [7:0]  link_next;
  logic        link_wait1;
  logic        link_wait2;
  logic        prefetched;    // the lookup belongs to the next piece's first block

  // REQUEST REGISTER
  logic        req_first;
  logic        req_last;
  logic [3:0]  req_rot;
  logic        req_flush;
  logic        gap_now;
  logic        gap_empty;

  // CANDIDATE
  logic        cand_req;
  logic        cand_gap;
  logic        cand_new;
  logic [7:0]  cand_block;
  logic [2:0]  cand_beat;
  logic        cand_first;
  logic        cand_last;
  logic [3:0]  cand_rot;
  logic        cand_flush;

  always_comb begin
    cand_req = 1'b0;
    cand_gap = 1'b0;
    cand_new = 1'b0;
    cand_block = pos_known ? pos_block : link_next;
    cand_beat = pos_beat;
    cand_first = 1'b0;
    cand_last = (left == 11'd1);
    cand_rot = rot;
    cand_flush = flush;
    if (!stop) begin
      if (busy) begin
        cand_req = pos_known || link_have;
      end else if (gap_pending) begin
        cand_gap = 1'b1;
      end else if (issue_valid) begin
        cand_new = 1'b1;
        cand_block = issue_block;
        cand_beat = issue_beat;
        cand_first = 1'b1;
        cand_last = issue_single;
        cand_rot = issue_rot;
        cand_flush = issue_flush;
        cand_gap = issue_empty;
        cand_req = !issue_empty;
      end
    end
  end

  // Only these enables see rd_req_ready, which arrives late in the cycle.
  logic accepted;
  logic load;
  logic advance;

  assign accepted = rd_req_valid && rd_req_ready;
  assign load = !rd_req_valid || rd_req_ready;
  assign advance = load && (cand_req || cand_gap);
  assign issue_take = advance && cand_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req_valid <= 1'b0;
      rd_req_block <= '0;
      rd_req_beat <= '0;
      req_first <= 1'b0;
      req_last <= 1'b0;
      req_rot <= '0;
      req_flush <= 1'b0;
      gap_now <= 1'b0;
      gap_empty <= 1'b0;
    end else if (load) begin
      rd_req_valid <= cand_req;
      rd_req_block <= cand_block;
      rd_req_beat <= cand_beat;
      req_first <= cand_first;
      req_last <= cand_last;
      req_rot <= cand_rot;
      req_flush <= cand_flush;
      gap_now <= cand_gap;
      gap_empty <= cand_new;
    end
  end

  // PIECE STATE
  logic link_busy;
  logic links_done;     // the current piece needs no further lookup
  logic need_link;
  logic start_link;
  logic prefetch_link;

  assign link_busy = link_req_valid || link_wait1 || link_wait2;
  assign links_done = !busy || (pos_known && (left <= (11'd8 - {8'd0, pos_beat})));
  assign need_link = busy && pos_known && !link_have && !link_busy && !links_done;
  assign start_link = issue_take && cand_req && issue_crosses && !prefetched;
  assign prefetch_link = !prefetched && !link_have && !link_busy && links_done && !issue_take
                         && issue_valid && !issue_empty && issue_crosses;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      left <= '0;
      pos_block <= '0;
      pos_beat <= '0;
      pos_known <= 1'b0;
      rot <= '0;
      flush <= 1'b0;
      gap_pending <= 1'b0;
      link_have <= 1'b0;
      link_next <= '0;
      prefetched <= 1'b0;
    end else begin
      if (link_wait2 && link_rsp_valid) begin
        link_next <= link_rsp_next;
        link_have <= 1'b1;
      end

      if (prefetch_link) begin
        prefetched <= 1'b1;
      end

      if (advance && cand_new) begin
        rot <= issue_rot;
        flush <= issue_flush;
        prefetched <= 1'b0;
        if (cand_req) begin
          busy <= !issue_single;
          left <= issue_more;
          pos_block <= issue_block;
          pos_beat <= issue_beat + 3'd1;
          pos_known <= (issue_beat != 3'd7);
          gap_pending <= issue_flush && issue_single;
        end
      end else if (advance && cand_gap) begin
        gap_pending <= 1'b0;
      end else if (advance && cand_req) begin
        left <= left - 11'd1;
        pos_beat <= pos_beat + 3'd1;
        if (!pos_known) begin
          pos_block <= link_next;
          pos_known <= 1'b1;
          link_have <= 1'b0;
        end else if (left != 11'd1 && pos_beat == 3'd7) begin
          if (link_have) begin
            pos_block <= link_next;
            link_have <= 1'b0;
          end else begin
            pos_known <= 1'b0;
          end
        end
        if (left == 11'd1) begin
          busy <= 1'b0;
          gap_pending <= flush;
        end
      end else if (busy && !pos_known && link_have) begin
        pos_block <= link_next;
        pos_known <= 1'b1;
        link_have <= 1'b0;
      end
    end
  end

  // LINK LOOKUPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_req_valid <= 1'b0;
      link_req_block <= '0;
      link_wait1 <= 1'b0;
      link_wait2 <= 1'b0;
    end else begin
      link_wait1 <= link_req_valid && link_req_ready;
      link_wait2 <= link_wait1;
      if (start_link || prefetch_link) begin
        link_req_valid <= 1'b1;
        link_req_block <= issue_block;
      end else if (need_link) begin
        link_req_valid <= 1'b1;
        link_req_block <= pos_block;
      end else if (link_req_ready) begin
        link_req_valid <= 1'b0;
      end
    end
  end

  // SLOT TOKENS
  // Three stages match the fixed bank latency, so a token meets its data.
  typedef struct packed {
    logic       data;
    logic       gap;
    logic       first;
    logic       last;
    logic       empty;
    logic       flush;
    logic [3:0] rot;
  } token_t;

  token_t token_in;
  token_t token_pipe [3];

  always_comb begin
    token_in.data = accepted;
    token_in.gap = gap_now;
    token_in.first = req_first;
    token_in.last = req_last;
    token_in.empty = gap_empty;
    token_in.flush = req_flush;
    token_in.rot = req_rot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        token_pipe[i] <= '0;
      end
    end else begin
      token_pipe[0] <= token_in;
      token_pipe[1] <= token_pipe[0];
      token_pipe[2] <= token_pipe[1];
    end
  end

  assign token_data = token_pipe[2].data;
  assign token_gap = token_pipe[2].gap;
  assign token_first = token_pipe[2].first;
  assign token_last = token_pipe[2].last;
  assign token_empty = token_pipe[2].empty;
  assign token_flush = token_pipe[2].flush;
  assign token_rot = token_pipe[2].rot;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(gap_now && rd_req_valid));
  assert property (@(posedge clk) disable iff (!rst_n) issue_crosses && issue_valid |-> !issue_single);
  assert property (@(posedge clk) disable iff (!rst_n) link_wait2 |-> link_rsp_valid);
  assert property (@(posedge clk) disable iff (!rst_n) rd_req_valid && !rd_req_ready |=> rd_req_valid && $stable(rd_req_block) && $stable(rd_req_beat));

endmodule
