// Staging buffer that holds subPDU beats while the output port is stalled.
module stage_buf #(
  parameter int OUT_SLOTS = 4,   // entries of the output port
  parameter int PIPE_DEPTH = 6   // beats a stopped read engine still delivers
) (
  input  logic         clk,
  input  logic         rst_n,

  // BEATS FROM THE HEADER STAGE
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_first,
  input  logic         in_end,
  input  logic [4:0]   in_bytes,
  input  logic         in_eog,
  input  logic [15:0]  in_pad,
  input  logic [3:0]   in_carrier,

  // OUTPUT PORT
  input  logic         out_pop,       // the output port frees one entry
  output logic         push_valid,
  output logic [127:0] push_data,
  output logic         push_first,
  output logic         push_end,
  output logic [4:0]   push_bytes,
  output logic         push_eog,
  output logic [15:0]  push_pad,
  output logic [3:0]   push_carrier,

  output logic         read_stop
);

  // OUTPUT CREDITS
  logic [2:0] credit;
  logic [2:0] credit_avail;

  assign credit_avail = credit + {2'd0, out_pop};

  // PORT ARBITRATION
  // The buffer has one port. A beat that cannot go straight to the output is
  // written, and the buffer is read only in cycles without an incoming beat.
  logic [7:0] count;
  logic [6:0] write_ptr;
  logic [6:0] read_ptr;
  logic       read_stage1;    // read issued last cycle
  logic       read_stage2;    // its data is at the macro output now
  logic       drained;
  logic       direct;
  logic       do_write;
  logic       do_read;

  assign drained = (count == 8'd0) && !read_stage1 && !read_stage2;
  assign direct = in_valid && drained && (credit_avail != 3'd0);
  assign do_write = in_valid && !direct;
  assign do_read = !in_valid && (count != 8'd0) && (credit_avail != 3'd0);

  logic [2:0] credit_next;
  logic [7:0] count_next;

  assign credit_next = credit_avail - {2'd0, direct} - {2'd0, do_read};
  assign count_next = count + {7'd0, do_write} - {7'd0, do_read};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 3'(OUT_SLOTS);
      count <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      read_stop <= 1'b0;
    end else begin
      credit <= credit_next;
      count <= count_next;
      if (do_write) begin
        write_ptr <= write_ptr + 7'd1;
      end
      if (do_read) begin
        read_ptr <= read_ptr + 7'd1;
      end
      read_stage1 <= do_read;
      read_stage2 <= read_stage1;
      read_stop <= (credit_next == 3'd0) || (count_next > 8'(PIPE_DEPTH));
    end
  end

  // MACRO INPUT REGISTERS
  logic         mem_ce;
  logic         mem_we;
  logic [6:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic [127:0] mem_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= do_write || do_read;
      mem_we <= do_write;
    end
  end

  always_ff @(posedge clk) begin
    if (do_write || do_read) begin
      mem_addr <= do_write ? write_ptr : read_ptr;
    end
    if (do_write) begin
      mem_wdata <= in_data;
    end
  end

  mem_stage u_stage_low (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata[63:0]),
    .rdata (mem_rdata[63:0])
  );

  mem_stage u_stage_high (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata[127:64]),
    .rdata (mem_rdata[127:64])
  );

  // FRAMING FIFO
  // One entry covers the run of buffered beats of one subPDU. An entry that
  // is read empty before its subPDU ends is dropped, and the rest of that
  // subPDU opens a new entry without the first flag.
  typedef struct packed {
    logic        first;
    logic        closed;
    logic [7:0]  beats;
    logic        eog;
    logic [15:0] pad;
    logic [4:0]  bytes;
    logic [3:0]  carrier;
  } frame_t;

  localparam int FRAMES = 16;

  frame_t     frames [FRAMES];
  logic [3:0] frame_head;
  logic [3:0] frame_tail;     // newest entry
  logic [4:0] frame_count;
  frame_t     head_frame;
  logic       extend;
  logic       frame_pop;

  assign head_frame = frames[frame_head];
  assign extend = (frame_count != 5'd0) && !frames[frame_tail].closed;
  assign frame_pop = do_read && (head_frame.beats == 8'd1);

  always_ff @(posedge clk) begin
    if (do_write) begin
      if (extend) begin
        frames[frame_tail].beats <= frames[frame_tail].beats + 8'd1;
        frames[frame_tail].closed <= in_end;
        frames[frame_tail].eog <= in_eog;
        frames[frame_tail].pad <= in_pad;
        frames[frame_tail].bytes <= in_bytes;
      end else begin
        frames[frame_tail + 4'd1].first <= in_first;
        frames[frame_tail + 4'd1].closed <= in_end;
        frames[frame_tail + 4'd1].beats <= 8'd1;
        frames[frame_tail + 4'd1].eog <= in_eog;
        frames[frame_tail + 4'd1].pad <= in_pad;
        frames[frame_tail + 4'd1].bytes <= in_bytes;
        frames[frame_tail + 4'd1].carrier <= in_carrier;
      end
    end else if (do_read) begin
      frames[frame_head].first <= 1'b0;
      frames[frame_head].beats <= head_frame.beats - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_head <= 4'd0;
      frame_tail <= 4'(FRAMES - 1);
      frame_count <= '0;
    end else begin
      if (do_write && !extend) begin
        frame_tail <= frame_tail + 4'd1;
      end
      if (frame_pop) begin
        frame_head <= frame_head + 4'd1;
      end
      frame_count <= frame_count + {4'd0, do_write && !extend} - {4'd0, frame_pop};
    end
  end

  // READ FRAMING, IN STEP WITH THE MACRO
  logic        read_first  [2];
  logic        read_end    [2];
  logic [4:0]  read_bytes  [2];
  logic        read_eog    [2];
  logic [15:0] read_pad    [2];
  logic [3:0]  read_carrier [2];

  always_ff @(posedge clk) begin
    if (do_read) begin
      read_first[0] <= head_frame.first;
      read_end[0] <= head_frame.closed && (head_frame.beats == 8'd1);
      read_bytes[0] <= head_frame.bytes;
      read_eog[0] <= head_frame.eog && head_frame.closed && (head_frame.beats == 8'd1);
      read_pad[0] <= head_frame.pad;
      read_carrier[0] <= head_frame.carrier;
    end
    read_first[1] <= read_first[0];
    read_end[1] <= read_end[0];
    read_bytes[1] <= read_bytes[0];
    read_eog[1] <= read_eog[0];
    read_pad[1] <= read_pad[0];
    read_carrier[1] <= read_carrier[0];
  end

  // PUSH TO THE OUTPUT PORT
  assign push_valid = direct || read_stage2;
  assign push_data = read_stage2 ? mem_rdata : in_data;
  assign push_first = read_stage2 ? read_first[1] : in_first;
  assign push_end = read_stage2 ? read_end[1] : in_end;
  assign push_bytes = read_stage2 ? read_bytes[1] : in_bytes;
  assign push_eog = read_stage2 ? read_eog[1] : in_eog;
  assign push_pad = read_stage2 ? read_pad[1] : in_pad;
  assign push_carrier = read_stage2 ? read_carrier[1] : in_carrier;

  // CHECKS
  // Each check is judged from the second edge on and skips reset edges. Before the first edge
  // the synchronized reset is as random as the state, so a check in that cycle proves nothing.
  assert property (@(posedge clk) 1'b1 |=> !rst_n || count <= 8'd128);
  assert property (@(posedge clk) 1'b1 |=> !rst_n || frame_count <= 5'(FRAMES));
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(direct && read_stage2));
  assert property (@(posedge clk) 1'b1 |=> !rst_n || credit <= 3'(OUT_SLOTS));

endmodule
