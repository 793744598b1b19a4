// Lane node of the configuration ring with its ID, SCRATCH and PDU_COUNT registers.
module lane_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        subpdu_done,

  input  logic [15:0] ring_in,
  output logic [15:0] ring_out
);

  localparam logic [15:0] LANE_ID = 16'h4C4E;

  // SUBPDU COUNT ON CLK
  logic [15:0] pdu_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pdu_count <= '0;
    end else if (subpdu_done) begin
      pdu_count <= pdu_count + 16'd1;
    end
  end

  // CROSSING TO RING_CLK
  // Four-phase handshake. The held copy changes only while both request and
  // acknowledge are low, so the ring side samples it when it is stable.
  // The core side takes no reset, because a request cut short by a core reset
  // is still answered by the ring side and would leave two in flight. The ring
  // side restarts as if it had just acknowledged, so after its own reset it
  // waits for a new request and never loads a copy held from before.
  logic        request;
  logic        request_ring;
  logic        request_ring_n;
  logic        acknowledge;
  logic        acknowledge_core;
  logic [15:0] count_held;
  logic [15:0] count_ring;

  always_ff @(posedge clk) begin
    request <= !acknowledge_core;
    if (!request && !acknowledge_core) begin
      count_held <= pdu_count;
    end
  end

  sync_2ff u_sync_request (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (!request),
    .sync_out (request_ring_n)
  );

  assign request_ring = !request_ring_n;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      acknowledge <= 1'b1;
      count_ring <= '0;
    end else begin
      acknowledge <= request_ring;
      if (request_ring && !acknowledge) begin
        count_ring <= count_held;
      end
    end
  end

  sync_2ff u_sync_acknowledge (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_core)
  );

  // RING NODE
  logic        reg_write;
  logic        reg_read;
  logic [10:0] reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic [15:0] scratch;

  ring_stop u_ring_stop (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .reg_write  (reg_write),
    .reg_read   (reg_read),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      scratch <= '0;
    end else if (reg_write && (reg_addr == 11'h001)) begin
      scratch <= reg_wdata;
    end
  end

  always_comb begin
    reg_rdata = 16'h0000;
    if (reg_read) begin
      case (reg_addr)
        11'h000: reg_rdata = LANE_ID;
        11'h001: reg_rdata = scratch;
        11'h002: reg_rdata = count_ring;
        default: reg_rdata = 16'h0000;
      endcase
    end
  end

endmodule
