// The lane's 64 reservations in arrival order, with the oldest one shown at the head.
module grant_queue (
  input  logic        clk,
  input  logic        rst_n,

  // RESERVATIONS IN
  input  logic        resv_valid,
  input  logic [7:0]  resv_bearer,
  input  logic [3:0]  resv_carrier,
  input  logic [15:0] resv_len,
  input  logic [15:0] resv_budget,
  input  logic [7:0]  resv_num,
  input  logic [8:0]  resv_age,

  // HEAD
  output logic        head_valid,
  output logic [7:0]  head_bearer,
  output logic [3:0]  head_carrier,
  output logic [15:0] head_len,
  output logic [15:0] head_budget,
  output logic [7:0]  head_num,
  output logic [8:0]  head_age,
  input  logic        head_pop
);

  localparam int DEPTH = rlc_pkg::GRANT_QUEUE;

  typedef struct packed {
    logic [7:0]  bearer;
    logic [3:0]  carrier;
    logic [15:0] len;
  } row_t;

  typedef struct packed {
    logic [15:0] budget;
    logic [7:0]  num;
    logic [8:0]  age;
  } side_t;

  // INPUT REGISTER
  // A reservation that finds nothing older waiting lands in the head
  // registers in the cycle it arrives, which saves a cycle of grant latency.
  // Any other one is held here for the macro or the next free head register.
  logic  direct;
  logic  in_valid;
  row_t  in_row;
  side_t in_side;
  row_t  resv_row;
  side_t resv_side;

  assign resv_row = {resv_bearer, resv_carrier, resv_len};
  assign resv_side = {resv_budget, resv_num, resv_age};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= resv_valid && !direct;
    end
  end

  always_ff @(posedge clk) begin
    if (resv_valid) begin
      in_row <= resv_row;
      in_side <= resv_side;
    end
  end

  // MACRO AND SIDE FLOPS
  // Entries go through the macro only while older ones are still in it or
  // the two head registers are full. The write wins the single port, and
  // the prefetch read waits for a cycle without a write.
  logic [5:0] write_ptr;
  logic [5:0] read_ptr;
  logic [6:0] stored;          // entries in the macro not yet read
  logic [1:0] front;           // entries in the head registers
  logic       reading;         // read issued last cycle, data arrives now
  logic       bypass;
  logic       mem_write;
  logic       mem_read;

  assign bypass = in_valid && (stored == 7'd0) && !reading && (front != 2'd2);
  assign direct = resv_valid && !in_valid && (stored == 7'd0) && !reading && (front != 2'd2);
  assign mem_write = in_valid && !bypass;
  assign mem_read = !mem_write && (stored != 7'd0) && ((front + {1'b0, reading}) < 2'd2);

  logic [27:0] mem_rdata;

  mem_grant_queue u_queue (
    .clk   (clk),
    .ce    (mem_write || mem_read),
    .we    (mem_write),
    .addr  (mem_write ? write_ptr : read_ptr),
    .wdata (in_row),
    .rdata (mem_rdata)
  );

  side_t      side [DEPTH];
  logic [5:0] read_index;

  always_ff @(posedge clk) begin
    if (mem_write) begin
      side[write_ptr] <= in_side;
    end
    if (mem_read) begin
      read_index <= read_ptr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
      reading <= 1'b0;
    end else begin
      if (mem_write) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (mem_read) begin
        read_ptr <= read_ptr + 6'd1;
      end
      stored <= stored + {6'd0, mem_write} - {6'd0, mem_read};
      reading <= mem_read;
    end
  end

  // HEAD REGISTERS
  row_t  landing_row;
  side_t landing_side;
  logic  landing;
  row_t  front_row [2];
  side_t front_side [2];
  logic [1:0] kept;

  assign landing = reading || bypass || direct;

  always_comb begin
    if (reading) begin
      landing_row = row_t'(mem_rdata);
      landing_side = side[read_index];
    end else if (bypass) begin
      landing_row = in_row;
      landing_side = in_side;
    end else begin
      landing_row = resv_row;
      landing_side = resv_side;
    end
  end

  assign kept = front - {1'b0, head_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front <= '0;
      head_valid <= 1'b0;
      front_row[0] <= '0;
      front_side[0] <= '0;
    end else begin
      front <= kept + {1'b0, landing};
      head_valid <= ((kept != 2'd0) || landing) && !head_pop;
      if (landing && (kept == 2'd0)) begin
        front_row[0] <= landing_row;
        front_side[0] <= landing_side;
      end else if (head_pop) begin
        front_row[0] <= front_row[1];
        front_side[0] <= front_side[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (landing && (kept == 2'd1)) begin
      front_row[1] <= landing_row;
      front_side[1] <= landing_side;
    end
  end

  assign head_bearer = front_row[0].bearer;
  assign head_carrier = front_row[0].carrier;
  assign head_len = front_row[0].len;
  assign head_budget = front_side[0].budget;
  assign head_num = front_side[0].num;
  assign head_age = front_side[0].age;

  // CHECKS
  // Each check is judged from the second edge on and skips reset edges. Before the first edge
  // the synchronized reset is as random as the state, so a check in that cycle proves nothing.
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !head_pop || head_valid);
  assert property (@(posedge clk) 1'b1 |=> !rst_n || !(in_valid && stored == 7'(DEPTH) && !mem_read));
  assert property (@(posedge clk) 1'b1 |=> !rst_n || front + {1'b0, reading} <= 2'd2);

endmodule
