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
  output logic [3:0]   token_rot
);

  // PIECE STATE
  typedef struct packed {
    logic        busy;          // requests of the current piece remain
    logic [10:0] left;          // beats still to request
    logic [7:0]  pos_block;
    logic [2:0]  pos_beat;
    logic        pos_known;     // pos_block holds the block of the next request
    logic [3:0]  rot;
    logic        flush;
    logic        requests_done; // the last request is out, a flush slot follows if flush is set
    logic        link_have;
    logic        prefetched;    // the lookup belongs to the next piece's first block
    logic        link_set;      // a lookup is to be requested
    logic [7:0]  link_block;
  } engine_t;

  engine_t state;

  // LOOKUPS IN FLIGHT
  logic [7:0]  link_next;
  logic        link_wait1;
  logic        link_wait2;

  // CANDIDATE
  logic        cand_req;
  logic        cand_gap;
  logic        cand_new;
  logic [7:0]  cand_block;
  logic [2:0]  cand_beat;
  logic        cand_first;
  logic        cand_last;
  logic [3:0]  cand_rot;

  always_comb begin
    cand_req = 1'b0;
    cand_gap = 1'b0;
    cand_new = 1'b0;
    cand_block = state.pos_known ? state.pos_block : link_next;
    cand_beat = state.pos_beat;
    cand_first = 1'b0;
    cand_last = (state.left == 11'd1);
    cand_rot = state.rot;
    if (!stop) begin
      if (state.busy) begin
        cand_req = state.pos_known || state.link_have;
      end else if (state.requests_done && state.flush) begin
        cand_gap = 1'b1;
      end else if (issue_valid) begin
        cand_new = 1'b1;
        cand_block = issue_block;
        cand_beat = issue_beat;
        cand_first = 1'b1;
        cand_last = issue_single;
        cand_rot = issue_rot;
        cand_gap = issue_empty;
        cand_req = !issue_empty;
      end
    end
  end

  // REQUEST REGISTER AND SPARE
  // The engine adds an entry whenever the spare is free, so its own state
  // never depends on rd_req_ready. That late signal only decides whether
  // the request register moves on, taking the spare or the new entry. A gap
  // entry leaves the register after one cycle, and no read is accepted in
  // that cycle.
  typedef struct packed {
    logic       req;
    logic       gap;
    logic [7:0] block;
    logic [2:0] beat;
    logic       first;
    logic       last;
    logic       empty;
    logic [3:0] rot;
  } entry_t;

  entry_t request;
  entry_t spare;
  entry_t fresh;
  logic   produce;
  logic   moves;

  assign produce = !spare.req && !spare.gap && (cand_req || cand_gap);
  assign issue_take = produce && cand_new;

  always_comb begin
    fresh.req = produce && cand_req;
    fresh.gap = produce && cand_gap;
    fresh.block = cand_block;
    fresh.beat = cand_beat;
    fresh.first = cand_first;
    fresh.last = cand_last;
    fresh.empty = cand_new;
    fresh.rot = cand_rot;
  end

  assign moves = !request.req || rd_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
      spare <= '0;
    end else if (moves) begin
      request <= (spare.req || spare.gap) ? spare : fresh;
      spare.req <= 1'b0;
      spare.gap <= 1'b0;
    end else if (!spare.req && !spare.gap) begin
      spare <= fresh;
    end
  end

  assign rd_req_valid = request.req;
  assign rd_req_block = request.block;
  assign rd_req_beat = request.beat;

  // NEXT STATE
  engine_t after_idle;
  engine_t after_produce;
  engine_t base;
  engine_t next_state;
  logic    link_busy;
  logic    links_done;          // the current piece needs no further lookup
  logic    need_link;
  logic    prefetch_ready;

  assign link_busy = link_req_valid || link_wait1 || link_wait2;
  assign links_done = !state.busy || (state.pos_known && (state.left <= (11'd8 - {8'd0, state.pos_beat})));
  assign need_link = state.busy && state.pos_known && !state.link_have && !link_busy && !links_done;
  assign prefetch_ready = !state.prefetched && !state.link_have && !link_busy && links_done
                          && issue_valid && !issue_empty && issue_crosses;

  always_comb begin
    base = state;
    base.link_set = 1'b0;
    base.link_block = state.pos_block;
    if (link_wait2 && link_rsp_valid) begin
      base.link_have = 1'b1;
    end
    if (need_link) begin
      base.link_set = 1'b1;
    end

    // Cycle without a new entry
    after_idle = base;
    if (state.busy && !state.pos_known && state.link_have) begin
      after_idle.pos_block = link_next;
      after_idle.pos_known = 1'b1;
      after_idle.link_have = 1'b0;
    end
    if (prefetch_ready) begin
      after_idle.prefetched = 1'b1;
      after_idle.link_set = 1'b1;
      after_idle.link_block = issue_block;
    end

    // Cycle with a new entry
    after_produce = after_idle;
    if (cand_new && cand_gap) begin
      after_produce = base;
    end else if (cand_new && cand_req) begin
      after_produce = base;
      after_produce.rot = issue_rot;
      after_produce.flush = issue_flush;
      after_produce.prefetched = 1'b0;
      after_produce.busy = !issue_single;
      after_produce.left = issue_more;
      after_produce.pos_block = issue_block;
      after_produce.pos_beat = issue_beat + 3'd1;
      after_produce.pos_known = (issue_beat != 3'd7);
      after_produce.requests_done = issue_single;
      if (issue_crosses && !state.prefetched) begin
        after_produce.link_set = 1'b1;
        after_produce.link_block = issue_block;
      end
    end else if (cand_gap) begin
      after_produce.requests_done = 1'b0;
    end else if (cand_req) begin
      after_produce = base;
      after_produce.left = state.left - 11'd1;
      after_produce.pos_beat = state.pos_beat + 3'd1;
      if (!state.pos_known) begin
        after_produce.pos_block = link_next;
        after_produce.pos_known = 1'b1;
        after_produce.link_have = 1'b0;
      end else if ((state.left != 11'd1) && (state.pos_beat == 3'd7)) begin
        if (state.link_have) begin
          after_produce.pos_block = link_next;
          after_produce.link_have = 1'b0;
        end else begin
          after_produce.pos_known = 1'b0;
        end
      end
      if (state.left == 11'd1) begin
        after_produce.busy = 1'b0;
        after_produce.requests_done = 1'b1;
      end
      if (prefetch_ready) begin
        after_produce.prefetched = 1'b1;
        after_produce.link_set = 1'b1;
        after_produce.link_block = issue_block;
      end
    end
  end

  assign next_state = produce ? after_produce : after_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
    end else begin
      state <= next_state;
    end
  end

  always_ff @(posedge clk) begin
    if (link_wait2 && link_rsp_valid) begin
      link_next <= link_rsp_next;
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
      if (next_state.link_set) begin
        link_req_valid <= 1'b1;
        link_req_block <= next_state.link_block;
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
    logic [3:0] rot;
  } token_t;

  token_t token_in;
  token_t token_pipe [3];

  always_comb begin
    token_in.data = request.req && rd_req_ready;
    token_in.gap = request.gap;
    token_in.first = request.first;
    token_in.last = request.last;
    token_in.empty = request.empty;
    token_in.rot = request.rot;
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
  assign token_rot = token_pipe[2].rot;

  // CHECKS
  // Each check is judged from the second edge on and skips reset edges. Before the first edge
  // the synchronized reset is as random as the state, so a check in that cycle proves nothing.
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(request.gap && request.req));
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(issue_crosses && issue_valid) || !issue_single);
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !link_wait2 || link_rsp_valid);
  assert property (@(posedge clk) rst_n && rd_req_valid && !rd_req_ready |=> !rst_n || (rd_req_valid && $stable(rd_req_block) && $stable(rd_req_beat)));

endmodule
