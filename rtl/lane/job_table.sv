// Pieces admitted to the lane, kept in arrival order for the read engine and the aligner.
module job_table #(
  parameter int JOBS = rlc_pkg::LANE_JOBS
) (
  input  logic         clk,
  input  logic         rst_n,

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

  // READ ENGINE SIDE
  output logic         issue_valid,
  output logic [7:0]   issue_block,
  output logic [2:0]   issue_beat,
  output logic [10:0]  issue_more,    // bank beats after the first one
  output logic         issue_single,  // one bank beat
  output logic         issue_crosses, // the piece goes on past its first block
  output logic         issue_empty,
  output logic [3:0]   issue_rot,
  output logic         issue_flush,
  input  logic         issue_take,

  // ALIGNER SIDE
  input  logic         ctx_take,
  output logic [5:0]   ctx_lcid,
  output logic [1:0]   ctx_si,
  output logic [17:0]  ctx_sn,
  output logic [15:0]  ctx_so,
  output logic         ctx_sn18,
  output logic [15:0]  ctx_length,    // L field of the MAC subheader
  output logic [3:0]   ctx_header,    // header bytes, 5 to 8
  output logic         ctx_lead,
  output logic         ctx_flush,
  output logic [4:0]   ctx_last_bytes,
  output logic         ctx_eog,
  output logic [15:0]  ctx_pad,
  output logic [3:0]   ctx_carrier
);

  typedef struct packed {
    logic [7:0]  block;
    logic [2:0]  beat;
    logic [10:0] more;
    logic        single;
    logic        crosses;
    logic        empty;
    logic [3:0]  rot;
    logic        flush;
  } issue_t;

  typedef struct packed {
    logic [5:0]  lcid;
    logic [1:0]  si;
    logic [17:0] sn;
    logic [15:0] so;
    logic        sn18;
    logic [15:0] length;
    logic [3:0]  header;
    logic        lead;
    logic        flush;
    logic [4:0]  last_bytes;
    logic        eog;
    logic [15:0] pad;
    logic [3:0]  carrier;
  } context_t;

  // ADMISSION REGISTER
  logic        in_valid;
  logic [7:0]  in_block;
  logic [6:0]  in_offset;
  logic [13:0] in_len;
  logic [17:0] in_sn;
  logic [15:0] in_so;
  logic [1:0]  in_si;
  logic [5:0]  in_lcid;
  logic        in_sn18;
  logic [3:0]  in_carrier;
  logic        in_eog;
  logic [15:0] in_pad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= job_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      in_block <= job_block;
      in_offset <= job_offset;
      in_len <= job_len;
      in_sn <= job_sn;
      in_so <= job_so;
      in_si <= job_si;
      in_lcid <= job_lcid;
      in_sn18 <= job_sn18;
      in_carrier <= job_carrier;
      in_eog <= job_eog;
      in_pad <= job_pad;
    end
  end

  // DERIVED FIELDS
  // The aligner views the payload as a stream that starts "lead" beats ahead
  // of the first bank beat, rotated by rot bytes. Output beat m takes the
  // rotated beats m and m + 1 of that stream. flush is set when the last
  // output beat needs no further bank beat and must be sent from the held
  // one. It follows from whether the last payload byte moves into a later
  // beat, once for the header bytes and once for the start offset.
  logic [3:0]  header_bytes;
  logic [3:0]  start_shift;
  logic        lead;
  logic [3:0]  last_low;         // byte of the last output beat that ends the subPDU
  logic [3:0]  tail;             // (len - 1) mod 16
  logic        header_carry;
  logic        offset_carry;
  logic [14:0] read_end;
  issue_t      admitted_issue;
  context_t    admitted_context;

  assign header_bytes = 4'd5 + {3'd0, in_sn18} + {2'd0, in_si[1], 1'b0};
  assign start_shift = in_offset[3:0] - header_bytes;
  assign lead = (in_offset[3:0] <= header_bytes);
  assign last_low = in_len[3:0] + header_bytes - 4'd1;
  assign tail = in_len[3:0] - 4'd1;
  assign header_carry = ({1'b0, tail} + {1'b0, header_bytes}) >= 5'd16;
  assign offset_carry = ({1'b0, tail} + {1'b0, in_offset[3:0]}) >= 5'd16;
  assign read_end = {1'b0, in_len} + {11'd0, in_offset[3:0]};

  always_comb begin
    admitted_issue.block = in_block;
    admitted_issue.beat = in_offset[6:4];
    admitted_issue.more = 11'((read_end - 15'd1) >> 4);
    admitted_issue.single = (read_end <= 15'd16);
    admitted_issue.crosses = ({1'b0, in_len} + {8'd0, in_offset}) > 15'd128;
    admitted_issue.empty = (in_len == 14'd0);
    admitted_issue.rot = start_shift;
    if (lead) begin
      admitted_issue.flush = header_carry && !offset_carry;
    end else begin
      admitted_issue.flush = !(offset_carry && !header_carry);
    end
  end

  always_comb begin
    admitted_context.lcid = in_lcid;
    admitted_context.si = in_si;
    admitted_context.sn = in_sn;
    admitted_context.so = in_so;
    admitted_context.sn18 = in_sn18;
    admitted_context.length = {2'd0, in_len} + {12'd0, header_bytes} - 16'd3;
    admitted_context.header = header_bytes;
    admitted_context.lead = lead;
    admitted_context.flush = admitted_issue.flush;
    admitted_context.last_bytes = {1'b0, last_low} + 5'd1;
    admitted_context.eog = in_eog;
    admitted_context.pad = in_pad;
    admitted_context.carrier = in_carrier;
  end

  // STORAGE
  localparam int PTR_BITS = $clog2(JOBS);
  localparam logic [PTR_BITS-1:0] LAST = PTR_BITS'(JOBS - 1);

  issue_t              issue_table [JOBS];
  context_t            context_table [JOBS];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] issue_ptr;
  logic [PTR_BITS-1:0] ctx_ptr;
  logic [4:0]  unissued;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      issue_table[write_ptr] <= admitted_issue;
      context_table[write_ptr] <= admitted_context;
    end
  end

  // issue_take arrives late, so it only picks between two prepared values.
  logic [PTR_BITS-1:0] issue_ptr_next;
  logic [4:0]          unissued_kept;
  logic [4:0]          unissued_next;
  logic                waiting;        // the table holds a piece not yet issued

  assign issue_ptr_next = (issue_ptr == LAST) ? '0 : issue_ptr + 1'b1;
  assign unissued_kept = unissued + {4'd0, in_valid};
  assign unissued_next = issue_take ? (unissued_kept - 5'd1) : unissued_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      issue_ptr <= '0;
      ctx_ptr <= '0;
      unissued <= '0;
      waiting <= 1'b0;
    end else begin
      if (in_valid) begin
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      end
      if (ctx_take) begin
        ctx_ptr <= (ctx_ptr == LAST) ? '0 : ctx_ptr + 1'b1;
      end
      issue_ptr <= issue_take ? issue_ptr_next : issue_ptr;
      unissued <= unissued_next;
      waiting <= (unissued_next != 5'd0);
    end
  end

  // ISSUE PORT
  // A piece that arrives while nothing is waiting goes straight to the read
  // engine in the cycle it is written, which saves a cycle of latency.
  issue_t issue_entry;

  assign issue_entry = waiting ? issue_table[issue_ptr] : admitted_issue;
  assign issue_valid = waiting || in_valid;
  assign issue_block = issue_entry.block;
  assign issue_beat = issue_entry.beat;
  assign issue_more = issue_entry.more;
  assign issue_single = issue_entry.single;
  assign issue_crosses = issue_entry.crosses;
  assign issue_empty = issue_entry.empty;
  assign issue_rot = issue_entry.rot;
  assign issue_flush = issue_entry.flush;

  // CONTEXT PORT
  context_t ctx_entry;

  assign ctx_entry = context_table[ctx_ptr];
  assign ctx_lcid = ctx_entry.lcid;
  assign ctx_si = ctx_entry.si;
  assign ctx_sn = ctx_entry.sn;
  assign ctx_so = ctx_entry.so;
  assign ctx_sn18 = ctx_entry.sn18;
  assign ctx_length = ctx_entry.length;
  assign ctx_header = ctx_entry.header;
  assign ctx_lead = ctx_entry.lead;
  assign ctx_flush = ctx_entry.flush;
  assign ctx_last_bytes = ctx_entry.last_bytes;
  assign ctx_eog = ctx_entry.eog;
  assign ctx_pad = ctx_entry.pad;
  assign ctx_carrier = ctx_entry.carrier;

  // CHECKS
  // Each check is judged from the second edge on and skips reset edges. Before the first edge
  // the synchronized reset is as random as the state, so a check in that cycle proves nothing.
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(issue_take && !issue_valid));
  assert property (@(posedge clk) 1'b1 |=> !rst_n || unissued <= 5'(JOBS));

endmodule
