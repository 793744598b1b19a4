// Active bearer table: the 16 bearers in use, backed by the context table.
module abt
  import rlc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  output logic                          sweeping,
  output logic                          filling,        // a fill or eviction is under way

  // ENTRY STATE
  output logic [ABT_ENTRIES-1:0]        entry_valid,
  output logic [ABT_ENTRIES-1:0][7:0]   entry_bearer,
  output logic [ABT_ENTRIES-1:0][5:0]   entry_lcid,
  output logic [ABT_ENTRIES-1:0]        entry_sn18,
  output logic [ABT_ENTRIES-1:0][2:0]   entry_cursor,
  output logic [ABT_ENTRIES-1:0][2:0]   entry_tail,
  output logic [ABT_ENTRIES-1:0][13:0]  entry_offset,
  output logic [ABT_ENTRIES-1:0][17:0]  entry_sn,
  output logic [ABT_ENTRIES-1:0][15:0]  entry_avail,
  output logic [ABT_ENTRIES-1:0]        entry_loaded,
  output logic [ABT_ENTRIES-1:0][7:0]   entry_first,
  output logic [ABT_ENTRIES-1:0][7:0]   entry_last,
  output logic [ABT_ENTRIES-1:0][13:0]  entry_length,
  output logic [ABT_ENTRIES-1:0][7:0]   entry_block,
  output logic [ABT_ENTRIES-1:0][3:0]   entry_lanes,
  output logic [ABT_ENTRIES-1:0][8:0]   entry_next_resv,
  output logic [ABT_ENTRIES-1:0][8:0]   entry_next_serve,
  output logic [ABT_ENTRIES-1:0][8:0]   entry_pending,
  output logic [ABT_ENTRIES-1:0]        entry_open,
  output logic [ABT_ENTRIES-1:0]        entry_flush,
  output logic [ABT_ENTRIES-1:0][6:0]   entry_walk,
  output logic [ABT_ENTRIES-1:0]        loader_entry,   // descriptor load in flight
  output logic                          install_valid,  // an entry is written from the context table
  output logic [7:0]                    install_bearer,
  output logic [ABT_ENTRIES-1:0]        install_entry,

  // ARBITER
  input  logic [ABT_ENTRIES-1:0]        avail_we,
  input  logic [ABT_ENTRIES-1:0][15:0]  avail_wdata,
  input  logic [ABT_ENTRIES-1:0][1:0]   resv_count,
  input  logic [ABT_ENTRIES-1:0][1:0]   data_count,
  input  logic [ABT_ENTRIES-1:0]        arb_refs,
  input  logic [ABT_ENTRIES-1:0][LANES-1:0] resv_lanes,
  output logic [LANES-1:0][4:0]         lane_held,      // places whose lane mask has the lane
  input  logic                          arb_fill_req,
  input  logic [7:0]                    arb_fill_bearer,

  // SEGMENTER
  input  logic                          seg_we,
  input  logic [ABT_ENTRIES-1:0]        seg_entry,
  input  logic [2:0]                    seg_cursor,
  input  logic [13:0]                   seg_offset,
  input  logic [17:0]                   seg_sn,
  input  logic                          seg_loaded,
  input  logic [7:0]                    seg_first,
  input  logic [7:0]                    seg_last,
  input  logic [13:0]                   seg_length,
  input  logic [7:0]                    seg_block,
  input  logic [3:0]                    seg_lanes,
  input  logic [6:0]                    seg_walk,
  input  logic                          seg_served,
  input  logic                          seg_served_data,
  input  logic [ABT_ENTRIES-1:0]        seg_served_entry,
  input  logic [1:0]                    seg_served_lane,
  input  logic                          seg_flush_done,
  input  logic [ABT_ENTRIES-1:0]        seg_refs,

  // INGRESS
  input  logic                          ing_open,
  input  logic [ABT_ENTRIES-1:0]        ing_open_entry,
  input  logic                          ing_close,
  input  logic [ABT_ENTRIES-1:0]        ing_close_entry,
  input  logic [ABT_ENTRIES-1:0]        ing_refs,
  input  logic                          ing_fill_req,
  input  logic [7:0]                    ing_fill_bearer,
  input  logic                          seg_fill_req,
  input  logic [7:0]                    seg_fill_bearer,
  input  logic [ABT_ENTRIES-1:0]        head_refs,      // bearers at a lane queue head

  // BLOCK WALKER
  input  logic                          walk_done,
  input  logic [ABT_ENTRIES-1:0]        walk_entry,
  input  logic [7:0]                    walk_block,

  // DESCRIPTOR LIST
  output logic                          evict_desc_req,
  output logic [10:0]                   evict_desc_addr,
  output logic [38:0]                   evict_desc_wdata,
  output logic                          load_desc_req,
  output logic [10:0]                   load_desc_addr,
  input  logic                          load_desc_grant,
  input  logic [38:0]                   desc_rdata,

  // CONFIGURATION COMMANDS
  input  logic                          cmd_start,
  input  logic [1:0]                    cmd_op,
  input  logic [7:0]                    cmd_bearer,
  input  logic [5:0]                    cmd_lcid,
  input  logic                          cmd_sn18,
  output logic                          cmd_done,
  output logic                          cmd_refused,
  output logic [10:0]                   cmd_state,      // BEARER register bits
  output logic [15:0]                   cmd_avail,
  output logic [17:0]                   cmd_sn
);

  localparam int E = ABT_ENTRIES;
  localparam logic [1:0] OP_CONFIGURE = 2'd1;
  localparam logic [1:0] OP_FLUSH = 2'd2;
  localparam logic [1:0] OP_READ = 2'd3;

  // ENTRY REGISTERS
  logic [E-1:0]       valid_q;
  logic [E-1:0][7:0]  bearer_q;
  logic [E-1:0][5:0]  lcid_q;
  logic [E-1:0]       sn18_q;
  logic [E-1:0][2:0]  cursor_q;
  logic [E-1:0][2:0]  tail_q;
  logic [E-1:0][13:0] offset_q;
  logic [E-1:0][17:0] sn_q;
  logic [E-1:0][15:0] avail_q;
  logic [E-1:0]       loaded_q;
  logic [E-1:0][7:0]  first_q;
  logic [E-1:0][7:0]  last_q;
  logic [E-1:0][13:0] length_q;
  logic [E-1:0][7:0]  block_q;
  logic [E-1:0][3:0]  lanes_q;
  logic [E-1:0][8:0]  next_resv_q;
  logic [E-1:0][8:0]  next_serve_q;
  logic [E-1:0][8:0]  pending_q;
  logic [E-1:0]       open_q;
  logic [E-1:0]       flush_q;
  logic [E-1:0][6:0]  walk_q;
  logic [E-1:0][LANES-1:0][6:0] lane_count_q;   // unserved reservations of the bearer in each lane

  assign entry_valid = valid_q;
  assign entry_bearer = bearer_q;
  assign entry_lcid = lcid_q;
  assign entry_sn18 = sn18_q;
  assign entry_cursor = cursor_q;
  assign entry_tail = tail_q;
  assign entry_offset = offset_q;
  assign entry_sn = sn_q;
  assign entry_avail = avail_q;
  assign entry_loaded = loaded_q;
  assign entry_first = first_q;
  assign entry_last = last_q;
  assign entry_length = length_q;
  assign entry_block = block_q;
  assign entry_lanes = lanes_q;
  assign entry_next_resv = next_resv_q;
  assign entry_next_serve = next_serve_q;
  assign entry_pending = pending_q;
  assign entry_open = open_q;
  assign entry_flush = flush_q;
  assign entry_walk = walk_q;

  // CONTEXT TABLE
  logic        ctx_ce;
  logic        ctx_we;
  logic [7:0]  ctx_addr;
  logic [63:0] ctx_wdata;
  logic [63:0] ctx_rdata;

  mem_context u_context (
    .clk   (clk),
    .ce    (ctx_ce),
    .we    (ctx_we),
    .addr  (ctx_addr),
    .wdata (ctx_wdata),
    .rdata (ctx_rdata)
  );

  // Row: LCID, SN size, cursor, tail, cursor offset, cursor SN, avail, lanes 0 to 2
  logic [5:0]  row_lcid;
  logic        row_sn18;
  logic [2:0]  row_cursor;
  logic [2:0]  row_tail;
  logic [13:0] row_offset;
  logic [17:0] row_sn;
  logic [15:0] row_avail;
  logic [2:0]  row_lanes;

  assign {row_lcid, row_sn18, row_cursor, row_tail, row_offset, row_sn, row_avail, row_lanes} = ctx_rdata;

  // SWEEP
  logic [8:0] sweep_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else if (sweep_count != 9'(SWEEP_CYCLES)) begin
      sweep_count <= sweep_count + 9'd1;
    end
  end

  assign sweeping = (sweep_count != 9'(SWEEP_CYCLES));

  // PINS AND VICTIM
  logic [E-1:0] pinned;
  logic [E-1:0] refs;
  logic [E-1:0] cfg_refs;
  logic [E-1:0] candidate;
  logic [E-1:0] reserved;       // pinned by reservations alone
  logic [E-1:0] victim_pool;
  logic [E-1:0] parkable;
  logic [E-1:0] invalid_one;
  logic [E-1:0] pool_one;
  logic [E-1:0] victim;
  logic         victim_found;
  logic [3:0]   victim_pointer;

  for (genvar e = 0; e < E; e++) begin : g_pin
    assign pinned[e] = (next_resv_q[e] != next_serve_q[e]) || (pending_q[e] != 9'd0)
                    || open_q[e] || flush_q[e] || (walk_q[e] != 7'd0);
    // Parking keeps eight bits of each counter, so an entry with all 256
    // possible reservations outstanding stays where it is. A waiting flush
    // parks with its flag, but one that can run now stays for the segmenter.
    assign reserved[e] = (next_resv_q[e][7:0] != next_serve_q[e][7:0])
                      && !open_q[e] && !(flush_q[e] && (pending_q[e] == 9'd0)) && (walk_q[e] == 7'd0);
  end

  assign refs = arb_refs | ing_refs | seg_refs | loader_entry | cfg_refs;
  assign candidate = valid_q & ~pinned & ~refs;
  // A served range reaches the counters a cycle after the segmenter lets go of the entry
  assign parkable = valid_q & reserved & ~refs & ~head_refs & ~({E{seg_served}} & seg_served_entry);
  assign victim_pool = (candidate != '0) ? candidate : parkable;

  always_comb begin
    invalid_one = '0;
    for (int e = E - 1; e >= 0; e--) begin
      if (!valid_q[e]) begin
        invalid_one = '0;
        invalid_one[e] = 1'b1;
      end
    end
    pool_one = '0;
    for (int k = E - 1; k >= 0; k--) begin
      if (victim_pool[4'(k) + victim_pointer]) begin
        pool_one = '0;
        pool_one[4'(k) + victim_pointer] = 1'b1;
      end
    end
    victim = (invalid_one != '0) ? invalid_one : pool_one;
  end

  // The choice is registered and checked again against this cycle's pins,
  // which keeps the priority search off the eviction path. An entry
  // installed since the choice counts as a valid victim.
  logic [E-1:0] victim_r;
  logic         victim_live;       // the chosen entry holds a bearer now
  logic         no_free_r;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_r <= '0;
      no_free_r <= 1'b0;
    end else begin
      victim_r <= victim;
      no_free_r <= (invalid_one == '0);
    end
  end

  logic victim_plain;       // free, or held by nothing
  logic victim_parks;       // held by reservations, its counters go to a parking slot
  logic park_room;

  assign victim_plain = ((victim_r & (~valid_q | candidate)) != '0);
  assign victim_parks = ((victim_r & parkable) != '0);
  assign victim_found = victim_plain || (victim_parks && park_room);
  assign victim_live = ((victim_r & valid_q) != '0);

  // COMMAND REGISTERS
  logic [1:0]   cmd_op_q;
  logic [7:0]   cmd_bearer_q;
  logic [5:0]   cmd_lcid_q;
  logic         cmd_sn18_q;

  // PARKING SLOTS
  localparam int P = ABT_PARKED;

  logic [P-1:0]      park_valid;
  logic [P-1:0][7:0] park_bearer;
  logic [P-1:0][7:0] park_next_resv;
  logic [P-1:0][7:0] park_next_serve;
  logic [P-1:0][7:0] park_pending;
  logic [P-1:0]      park_flush;
  logic [P-1:0][LANES-1:0][6:0] park_lanes;
  logic [P-1:0]      park_take;       // slots of the bearer that a fill takes now
  logic [P-1:0]      park_free_one;
  logic [P-1:0]      park_slot;       // slot written by a parking eviction
  logic              park_write;
  logic              take_parked;
  logic [7:0]        take_next_resv;
  logic [7:0]        take_next_serve;
  logic [7:0]        take_pending;
  logic              take_park_flush;
  logic [LANES-1:0][6:0] take_lanes;
  logic              fill_parked;
  logic [7:0]        fill_next_resv;
  logic [7:0]        fill_next_serve;
  logic [7:0]        fill_pending;
  logic              fill_park_flush;
  logic [LANES-1:0][6:0] fill_lanes;
  logic              fill_for_seg;
  logic [7:0]        victim_next_resv;
  logic [7:0]        victim_next_serve;
  logic [7:0]        victim_pending;
  logic              victim_flush;
  logic [LANES-1:0][6:0] victim_lanes;
  logic [7:0]        victim_bearer;

  // FILL ENGINE
  typedef enum logic [2:0] {F_IDLE, F_READ, F_WAIT, F_DATA, F_CONF_WRITE} fill_state_t;
  localparam logic [1:0] JOB_FILL = 2'd0;
  localparam logic [1:0] JOB_PEEK = 2'd1;
  localparam logic [1:0] JOB_CONF = 2'd2;

  fill_state_t  fill_state;
  logic [1:0]   fill_job;
  logic [7:0]   fill_bearer;
  logic         fill_flush;
  logic [E-1:0] fill_target;
  logic         fill_take;
  logic [1:0]   take_job;
  logic [7:0]   take_bearer;
  logic         take_flush;
  logic         take_needs_victim;
  logic         cfg_engine_req;
  logic [1:0]   cfg_engine_job;
  logic         engine_done;
  logic         install;
  logic         conf_ok;
  logic [E-1:0] victim_q;
  logic         victim_desc;     // the victim's cursor lies inside its SDU

  // Fills of the arbiter, ingress and commands take turns after the
  // segmenter's, so that misses of the grant ports cannot hold back an SDU's
  // first beat or a command for good.
  typedef enum logic [1:0] {SOURCE_ARB, SOURCE_ING, SOURCE_CMD} fill_source_t;

  fill_source_t last_source;      // source of the last fill other than the segmenter's
  fill_source_t take_source;

  always_comb begin
    take_source = SOURCE_ARB;
    case (last_source)
      SOURCE_ARB: take_source = ing_fill_req ? SOURCE_ING : (cfg_engine_req ? SOURCE_CMD : SOURCE_ARB);
      SOURCE_ING: take_source = cfg_engine_req ? SOURCE_CMD : (arb_fill_req ? SOURCE_ARB : SOURCE_ING);
      default:    take_source = arb_fill_req ? SOURCE_ARB : (ing_fill_req ? SOURCE_ING : SOURCE_CMD);
    endcase
  end

  always_comb begin
    take_job = JOB_FILL;
    take_bearer = arb_fill_bearer;
    take_flush = 1'b0;
    // The segmenter comes first: its fill can always park its victim in the
    // slot that it empties, while another fill may wait for a free slot.
    if (seg_fill_req) begin
      take_bearer = seg_fill_bearer;
    end else if (take_source == SOURCE_ARB) begin
      take_bearer = arb_fill_bearer;
    end else if (take_source == SOURCE_ING) begin
      take_bearer = ing_fill_bearer;
    end else begin
      take_bearer = cmd_bearer_q;
      take_job = cfg_engine_job;
      take_flush = (cfg_engine_job == JOB_FILL);
    end
    take_needs_victim = (take_job == JOB_FILL);
    fill_take = (fill_state == F_IDLE) && !sweeping
             && (arb_fill_req || ing_fill_req || seg_fill_req || cfg_engine_req)
             && (victim_found || !take_needs_victim);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= F_IDLE;
    end else begin
      case (fill_state)
        F_IDLE: begin
          if (fill_take) begin
            if (take_needs_victim && victim_live) begin
              fill_state <= F_READ;
            end else begin
              fill_state <= F_WAIT;
            end
          end
        end
        F_READ: fill_state <= F_WAIT;
        F_WAIT: fill_state <= F_DATA;
        F_DATA: begin
          if (fill_job == JOB_CONF && conf_ok) begin
            fill_state <= F_CONF_WRITE;
          end else begin
            fill_state <= F_IDLE;
          end
        end
        default: fill_state <= F_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_source <= SOURCE_CMD;
    end else if (fill_take && !seg_fill_req) begin
      last_source <= take_source;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take) begin
      fill_job <= take_job;
      fill_bearer <= take_bearer;
      fill_flush <= take_flush;
      victim_q <= victim_r;
    end
  end

  assign fill_target = victim_q;
  assign filling = (fill_state != F_IDLE);
  assign install = (fill_state == F_DATA) && (fill_job == JOB_FILL);
  assign install_valid = install;
  assign install_bearer = fill_bearer;
  assign install_entry = fill_target;
  // A parked bearer still has reservations to serve, so it is not idle
  logic cmd_parked;
  logic cmd_park_flush;

  always_comb begin
    cmd_parked = 1'b0;
    cmd_park_flush = 1'b0;
    for (int k = 0; k < P; k++) begin
      cmd_parked = cmd_parked | (park_valid[k] && (park_bearer[k] == cmd_bearer_q));
      cmd_park_flush = cmd_park_flush | (park_valid[k] && (park_bearer[k] == cmd_bearer_q) && park_flush[k]);
    end
  end

  assign conf_ok = (row_cursor == row_tail) && !cmd_parked;
  assign engine_done = ((fill_state == F_DATA) && !(fill_job == JOB_CONF && conf_ok))
                    || (fill_state == F_CONF_WRITE);

  // PARKED COUNTERS
  // With every entry held, a fill may evict an entry that only pending
  // reservations hold. Its reservation counters wait in a slot until the
  // bearer is filled again, and a fill of a parked bearer takes its slot's
  // counters at once, so that its own victim may park in the same slot.

  always_comb begin
    park_take = '0;
    park_free_one = '0;
    take_next_resv = '0;
    take_next_serve = '0;
    take_pending = '0;
    take_park_flush = 1'b0;
    take_lanes = '0;
    for (int k = P - 1; k >= 0; k--) begin
      if (!park_valid[k]) begin
        park_free_one = '0;
        park_free_one[k] = 1'b1;
      end
    end
    for (int k = 0; k < P; k++) begin
      park_take[k] = park_valid[k] && (park_bearer[k] == take_bearer) && take_needs_victim;
      take_next_resv = take_next_resv | (park_next_resv[k] & {8{park_take[k]}});
      take_next_serve = take_next_serve | (park_next_serve[k] & {8{park_take[k]}});
      take_pending = take_pending | (park_pending[k] & {8{park_take[k]}});
      take_park_flush = take_park_flush | (park_flush[k] && park_take[k]);
      take_lanes = take_lanes | (park_lanes[k] & {(LANES * 7){park_take[k]}});
    end
  end

  assign take_parked = (park_take != '0);
  assign park_room = (park_free_one != '0) || take_parked;
  assign park_slot = take_parked ? park_take : park_free_one;

  always_comb begin
    victim_next_resv = '0;
    victim_next_serve = '0;
    victim_pending = '0;
    victim_flush = 1'b0;
    victim_lanes = '0;
    for (int e = 0; e < E; e++) begin
      victim_next_resv = victim_next_resv | (next_resv_q[e][7:0] & {8{victim_r[e]}});
      victim_next_serve = victim_next_serve | (next_serve_q[e][7:0] & {8{victim_r[e]}});
      victim_pending = victim_pending | (pending_q[e][7:0] & {8{victim_r[e]}});
      victim_flush = victim_flush | (flush_q[e] && victim_r[e]);
      victim_lanes = victim_lanes | (lane_count_q[e] & {(LANES * 7){victim_r[e]}});
    end
  end

  assign park_write = fill_take && take_needs_victim && !victim_plain && victim_parks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= '0;
    end else begin
      for (int k = 0; k < P; k++) begin
        if (park_write && park_slot[k]) begin
          park_valid[k] <= 1'b1;
        end else if (fill_take && park_take[k]) begin
          park_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < P; k++) begin
      if (park_write && park_slot[k]) begin
        park_bearer[k] <= victim_bearer;
        park_next_resv[k] <= victim_next_resv;
        park_next_serve[k] <= victim_next_serve;
        park_pending[k] <= victim_pending;
        park_flush[k] <= victim_flush;
        park_lanes[k] <= victim_lanes;
      end
    end
  end

  // Counters are parked in eight bits, since fewer than 256 reservations are
  // outstanding. The ninth bit of the next number is set again where the
  // count wrapped, so that the entry stays held until the last is served.
  logic fill_wrap;

  assign fill_wrap = fill_parked && (fill_next_resv < fill_next_serve);

  always_ff @(posedge clk) begin
    if (fill_take) begin
      fill_parked <= take_parked;
      fill_next_resv <= take_next_resv;
      fill_next_serve <= take_next_serve;
      fill_pending <= take_pending;
      fill_park_flush <= take_park_flush;
      fill_lanes <= take_lanes;
      fill_for_seg <= seg_fill_req;
    end
  end

  // Eviction data of the chosen victim, taken in the cycle it is chosen
  logic [63:0] victim_row;
  logic [38:0] victim_descriptor;
  logic [10:0] victim_desc_addr;

  always_comb begin
    victim_row = '0;
    victim_descriptor = '0;
    victim_desc_addr = '0;
    victim_bearer = '0;
    victim_desc = 1'b0;
    for (int e = 0; e < E; e++) begin
      if (victim_r[e]) begin
        victim_row = {lcid_q[e], sn18_q[e], cursor_q[e], tail_q[e], offset_q[e], sn_q[e], avail_q[e], lanes_q[e][2:0]};
        victim_descriptor = {first_q[e], last_q[e], length_q[e], lanes_q[e][3], block_q[e]};
        victim_desc_addr = {bearer_q[e], cursor_q[e]};
        victim_bearer = bearer_q[e];
        victim_desc = loaded_q[e] && (offset_q[e] != 14'd0);
      end
    end
  end

  // Evictions write the descriptor at once; this port has the top priority.
  // An idle engine also evicts ahead of need while no entry is free, so
  // that a later miss only has to read its row.
  logic evicting;
  logic spare_evict;

  assign spare_evict = (fill_state == F_IDLE) && !sweeping && !arb_fill_req && !ing_fill_req && !cfg_engine_req
                    && !seg_fill_req && no_free_r && victim_plain && victim_live;
  assign evicting = (fill_take && take_needs_victim && victim_live) || spare_evict;
  assign evict_desc_req = evicting && victim_desc;
  assign evict_desc_addr = victim_desc_addr;
  assign evict_desc_wdata = victim_descriptor;

  // CONTEXT PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_ce <= 1'b0;
      ctx_we <= 1'b0;
      ctx_addr <= '0;
      ctx_wdata <= '0;
    end else if (sweeping) begin
      ctx_ce <= 1'b1;
      ctx_we <= 1'b1;
      ctx_addr <= sweep_count[7:0];
      ctx_wdata <= '0;
    end else if (evicting) begin
      ctx_ce <= 1'b1;
      ctx_we <= 1'b1;
      ctx_addr <= victim_desc_addr[10:3];
      ctx_wdata <= victim_row;
    end else if (fill_take || fill_state == F_READ) begin
      ctx_ce <= 1'b1;
      ctx_we <= 1'b0;
      ctx_addr <= fill_take ? take_bearer : fill_bearer;
    end else if (fill_state == F_DATA && fill_job == JOB_CONF && conf_ok) begin
      ctx_ce <= 1'b1;
      ctx_we <= 1'b1;
      ctx_wdata <= {cmd_lcid_q, cmd_sn18_q, row_cursor, row_tail, row_offset, 18'd0, row_avail, row_lanes};
    end else begin
      ctx_ce <= 1'b0;
      ctx_we <= 1'b0;
    end
  end

  // DESCRIPTOR LOADER
  typedef enum logic [1:0] {L_IDLE, L_ASK, L_WAIT, L_DATA} load_state_t;

  load_state_t  load_state;
  logic [E-1:0] load_need;
  logic [E-1:0] load_pick;
  logic [E-1:0] load_target;
  logic [10:0]  load_addr_pick;

  for (genvar e = 0; e < E; e++) begin : g_load_need
    assign load_need[e] = valid_q[e] && !loaded_q[e] && (cursor_q[e] != tail_q[e])
                       && !seg_refs[e] && !(flush_q[e] && (pending_q[e] == 9'd0)) && (walk_q[e] == 7'd0)
                       && !(fill_state != F_IDLE && victim_q[e]);
  end

  always_comb begin
    load_pick = '0;
    load_addr_pick = '0;
    for (int e = E - 1; e >= 0; e--) begin
      if (load_need[e]) begin
        load_pick = '0;
        load_pick[e] = 1'b1;
        load_addr_pick = {bearer_q[e], cursor_q[e]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state <= L_IDLE;
      load_target <= '0;
    end else begin
      case (load_state)
        L_IDLE: begin
          if (load_pick != '0 && !sweeping) begin
            load_state <= L_ASK;
            load_target <= load_pick;
            load_desc_addr <= load_addr_pick;
          end
        end
        L_ASK: begin
          if (load_desc_grant) begin
            load_state <= L_WAIT;
          end
        end
        L_WAIT: load_state <= L_DATA;
        default: begin
          load_state <= L_IDLE;
          load_target <= '0;
        end
      endcase
    end
  end

  assign load_desc_req = (load_state == L_ASK);
  assign loader_entry = load_target;

  // CONFIGURATION COMMANDS
  typedef enum logic [1:0] {C_IDLE, C_LOOK, C_ENGINE} cmd_state_t;

  cmd_state_t   cmd_fsm;
  logic [E-1:0] cmd_match;
  logic         cmd_hit;
  logic         cmd_conf_ok;
  logic [5:0]   hit_lcid;
  logic         hit_sn18;
  logic         hit_empty;
  logic         hit_flush;
  logic [15:0]  hit_avail;
  logic [17:0]  hit_sn;
  logic         hit_idle;

  for (genvar e = 0; e < E; e++) begin : g_cmd_match
    assign cmd_match[e] = valid_q[e] && (bearer_q[e] == cmd_bearer_q);
  end

  assign cmd_hit = (cmd_match != '0);
  assign cfg_refs = (cmd_fsm == C_LOOK) ? cmd_match : '0;

  always_comb begin
    hit_lcid = '0;
    hit_sn18 = 1'b0;
    hit_empty = 1'b0;
    hit_flush = 1'b0;
    hit_avail = '0;
    hit_sn = '0;
    hit_idle = 1'b0;
    for (int e = 0; e < E; e++) begin
      if (cmd_match[e]) begin
        hit_lcid = lcid_q[e];
        hit_sn18 = sn18_q[e];
        hit_empty = (cursor_q[e] == tail_q[e]);
        hit_flush = flush_q[e];
        hit_avail = avail_q[e];
        hit_sn = sn_q[e];
        // A first beat taken in this cycle opens its SDU under the old setting
        hit_idle = !pinned[e] && !seg_refs[e] && !ing_refs[e];
      end
    end
  end

  assign cmd_conf_ok = hit_empty && hit_idle;
  assign cfg_engine_req = (cmd_fsm == C_LOOK) && !cmd_hit && (cmd_op_q != 2'd0);
  assign cfg_engine_job = (cmd_op_q == OP_FLUSH) ? JOB_FILL : ((cmd_op_q == OP_READ) ? JOB_PEEK : JOB_CONF);

  logic cmd_engine_taken;

  assign cmd_engine_taken = fill_take && !seg_fill_req && (take_source == SOURCE_CMD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_fsm <= C_IDLE;
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= 1'b0;
      case (cmd_fsm)
        C_IDLE: begin
          if (cmd_start) begin
            cmd_fsm <= C_LOOK;
          end
        end
        C_LOOK: begin
          if (!sweeping && (cmd_hit || cmd_op_q == 2'd0)) begin
            cmd_fsm <= C_IDLE;
            cmd_done <= 1'b1;
          end else if (cmd_engine_taken) begin
            cmd_fsm <= C_ENGINE;
          end
        end
        default: begin
          if (engine_done) begin
            cmd_fsm <= C_IDLE;
            cmd_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_fsm == C_IDLE && cmd_start) begin
      cmd_op_q <= cmd_op;
      cmd_bearer_q <= cmd_bearer;
      cmd_lcid_q <= cmd_lcid;
      cmd_sn18_q <= cmd_sn18;
    end
  end

  // Command results
  always_ff @(posedge clk) begin
    if (cmd_fsm == C_LOOK && !sweeping && cmd_hit) begin
      cmd_refused <= (cmd_op_q == OP_CONFIGURE) && !cmd_conf_ok;
      if (cmd_op_q == OP_READ) begin
        cmd_state <= {hit_flush, 1'b1, hit_empty, 1'b0, hit_sn18, hit_lcid};
        cmd_avail <= hit_avail;
        cmd_sn <= hit_sn;
      end
    end else if (cmd_fsm == C_LOOK && cmd_op_q == 2'd0) begin
      cmd_refused <= 1'b0;
    end else if (cmd_fsm == C_ENGINE && engine_done) begin
      cmd_refused <= (cmd_op_q == OP_CONFIGURE) && !conf_ok;
      // A parked bearer's flush flag lives only in its slot
      if (cmd_op_q == OP_READ) begin
        cmd_state <= {cmd_park_flush, cmd_parked, (row_cursor == row_tail), 1'b0, row_sn18, row_lcid};
        cmd_avail <= row_avail;
        cmd_sn <= row_sn;
      end
    end
  end

  logic cmd_apply;

  assign cmd_apply = (cmd_fsm == C_LOOK) && !sweeping && cmd_hit;

  // ENTRY UPDATES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      open_q <= '0;
      flush_q <= '0;
      walk_q <= '0;
      loaded_q <= '0;
      next_resv_q <= '0;
      next_serve_q <= '0;
      pending_q <= '0;
      lane_count_q <= '0;
    end else begin
      for (int e = 0; e < E; e++) begin
        // arbiter
        if (avail_we[e]) begin
          avail_q[e] <= avail_wdata[e];
        end
        next_resv_q[e] <= next_resv_q[e] + {7'd0, resv_count[e]};
        next_serve_q[e] <= next_serve_q[e] + {8'd0, seg_served && seg_served_entry[e]};
        pending_q[e] <= pending_q[e] + {7'd0, data_count[e]} - {8'd0, seg_served_data && seg_served_entry[e]};
        for (int p = 0; p < LANES; p++) begin
          lane_count_q[e][p] <= lane_count_q[e][p] + {6'd0, resv_lanes[e][p]}
                              - {6'd0, seg_served && seg_served_entry[e] && (seg_served_lane == 2'(p))};
        end

        // segmenter
        if (seg_we && seg_entry[e]) begin
          cursor_q[e] <= seg_cursor;
          offset_q[e] <= seg_offset;
          sn_q[e] <= seg_sn;
          loaded_q[e] <= seg_loaded;
          first_q[e] <= seg_first;
          last_q[e] <= seg_last;
          length_q[e] <= seg_length;
          block_q[e] <= seg_block;
          lanes_q[e] <= seg_lanes;
          walk_q[e] <= seg_walk;
        end
        if (seg_flush_done && seg_entry[e]) begin
          flush_q[e] <= 1'b0;
        end

        // ingress
        if (ing_open && ing_open_entry[e]) begin
          open_q[e] <= 1'b1;
        end
        if (ing_close && ing_close_entry[e]) begin
          open_q[e] <= 1'b0;
          tail_q[e] <= tail_q[e] + 3'd1;
        end

        // block walker
        if (walk_done && walk_entry[e]) begin
          block_q[e] <= walk_block;
          walk_q[e] <= '0;
        end

        // descriptor loader
        if (load_state == L_DATA && load_target[e]) begin
          loaded_q[e] <= 1'b1;
          first_q[e] <= desc_rdata[38:31];
          last_q[e] <= desc_rdata[30:23];
          length_q[e] <= desc_rdata[22:9];
          block_q[e] <= desc_rdata[7:0];
          lanes_q[e][3] <= lanes_q[e][3] | desc_rdata[8];
        end

        // configuration in place
        if (cmd_apply && cmd_match[e]) begin
          if (cmd_op_q == OP_FLUSH) begin
            flush_q[e] <= 1'b1;
          end
          if (cmd_op_q == OP_CONFIGURE && cmd_conf_ok) begin
            lcid_q[e] <= cmd_lcid_q;
            sn18_q[e] <= cmd_sn18_q;
            sn_q[e] <= '0;
          end
        end

        // eviction and fill
        if (evicting && victim_r[e]) begin
          valid_q[e] <= 1'b0;
        end
        if (install && fill_target[e]) begin
          valid_q[e] <= 1'b1;
          bearer_q[e] <= fill_bearer;
          lcid_q[e] <= row_lcid;
          sn18_q[e] <= row_sn18;
          cursor_q[e] <= row_cursor;
          tail_q[e] <= row_tail;
          offset_q[e] <= row_offset;
          sn_q[e] <= row_sn;
          avail_q[e] <= row_avail;
          lanes_q[e] <= {1'b0, row_lanes};
          loaded_q[e] <= 1'b0;
          next_resv_q[e] <= {fill_wrap, fill_next_resv & {8{fill_parked}}};
          next_serve_q[e] <= {1'b0, fill_next_serve & {8{fill_parked}}};
          pending_q[e] <= {1'b0, fill_pending & {8{fill_parked}}};
          lane_count_q[e] <= fill_lanes & {(LANES * 7){fill_parked}};
          open_q[e] <= 1'b0;
          flush_q[e] <= fill_flush || (fill_parked && fill_park_flush);
          walk_q[e] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_pointer <= '0;
    end else if (evicting) begin
      victim_pointer <= victim_pointer + 4'd1;
    end
  end

  // LANE HOLDINGS
  // A place is an entry, a slot or the fill engine while it carries a parked
  // bearer's counters. The arbiter's share check registers these sums.
  logic fill_holds;

  assign fill_holds = (fill_state != F_IDLE) && (fill_job == JOB_FILL) && fill_parked;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      lane_held[p] = {4'd0, fill_holds && (fill_lanes[p] != 7'd0)};
      for (int e = 0; e < E; e++) begin
        lane_held[p] = lane_held[p] + {4'd0, valid_q[e] && (lane_count_q[e][p] != 7'd0)};
      end
      for (int k = 0; k < P; k++) begin
        lane_held[p] = lane_held[p] + {4'd0, park_valid[k] && (park_lanes[k][p] != 7'd0)};
      end
    end
  end

  // CHECKS
  // The lane counts add up to the reservations outstanding, in the entries
  // and in the slots, and the lanes' shares stay within the pool.
  logic [E-1:0] entry_counts_ok;
  logic [P-1:0] slot_counts_ok;
  logic [E-1:0] parked_twice;
  logic [7:0]   charged_sum;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      logic [8:0] total;
      total = '0;
      for (int p = 0; p < LANES; p++) begin
        total = total + {2'd0, lane_count_q[e][p]};
      end
      entry_counts_ok[e] = !valid_q[e] || (total == 9'(next_resv_q[e] - next_serve_q[e]));
      parked_twice[e] = 1'b0;
      for (int k = 0; k < P; k++) begin
        parked_twice[e] = parked_twice[e] || (valid_q[e] && park_valid[k] && (park_bearer[k] == bearer_q[e]));
      end
    end
    for (int k = 0; k < P; k++) begin
      logic [8:0] total;
      total = '0;
      for (int p = 0; p < LANES; p++) begin
        total = total + {2'd0, park_lanes[k][p]};
      end
      slot_counts_ok[k] = !park_valid[k] || (total[7:0] == 8'(park_next_resv[k] - park_next_serve[k]));
    end
    charged_sum = '0;
    for (int p = 0; p < LANES; p++) begin
      charged_sum = charged_sum + ((lane_held[p] < 5'(ABT_SHARE)) ? 8'(ABT_SHARE) : {3'd0, lane_held[p]});
    end
  end

  assert property (@(posedge clk) 1'b1 |=> !rst_n || (entry_counts_ok == '1));
  assert property (@(posedge clk) 1'b1 |=> !rst_n || (slot_counts_ok == '1));
  assert property (@(posedge clk) 1'b1 |=> !rst_n || (parked_twice == '0));
  assert property (@(posedge clk) 1'b1 |=> !rst_n || (charged_sum <= 8'(ABT_POOL)));
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(evicting && victim_plain && victim_live) || (victim_lanes == '0));

  // A bearer is never installed twice, and the segmenter asks only for a
  // bearer whose reservations are parked.
  logic [E-1:0] install_twice;

  for (genvar e = 0; e < E; e++) begin : g_install_twice
    assign install_twice[e] = valid_q[e] && (bearer_q[e] == fill_bearer);
  end

  assert property (@(posedge clk) 1'b1 |=> !rst_n || !install || (install_twice == '0));
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(install && fill_for_seg) || fill_parked);

endmodule
