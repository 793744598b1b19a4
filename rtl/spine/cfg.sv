// Spine ring registers and the bearer command handshake into the core clock.
module cfg (
  // RING SIDE
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [10:0] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,
  output logic        cmd_start,
  output logic [1:0]  cmd_op,
  output logic [7:0]  cmd_bearer,
  output logic [5:0]  cmd_lcid,
  output logic        cmd_sn18,
  input  logic        cmd_done,
  input  logic        cmd_refused,
  input  logic [10:0] cmd_state,
  input  logic [15:0] cmd_avail,
  input  logic [17:0] cmd_sn
);

  localparam logic [10:0] ADDR_ID = 11'h000;
  localparam logic [10:0] ADDR_COMMAND = 11'h001;
  localparam logic [10:0] ADDR_CONFIG = 11'h002;
  localparam logic [10:0] ADDR_STATUS = 11'h003;
  localparam logic [10:0] ADDR_BEARER = 11'h004;
  localparam logic [10:0] ADDR_AVAIL = 11'h005;
  localparam logic [10:0] ADDR_SN_LOW = 11'h006;
  localparam logic [10:0] ADDR_SN_HIGH = 11'h007;

  // RING REGISTERS
  logic [9:0]  command_q;
  logic [6:0]  config_q;
  logic [6:0]  held_config;       // CONFIG as it was when the command was written
  logic        refused_q;
  logic [7:0]  completed_q;
  logic [10:0] bearer_q;
  logic [15:0] avail_q;
  logic [17:0] sn_q;
  logic        request;
  logic        ack_ring;
  logic        busy;
  logic        request_core;
  logic        ack_core;
  logic        running;
  logic        core_busy;         // the core side runs a command or holds its acknowledge
  logic        core_idle_ring;
  logic        core_busy_ring;
  logic        result_refused;
  logic [10:0] result_state;
  logic [15:0] result_avail;
  logic [17:0] result_sn;

  // Busy lasts until the core side has finished its command and dropped its
  // acknowledge, also after a ring reset, so that a new command never meets
  // the acknowledge of an old one. The copy of the core side's state comes
  // out of reset busy, until the synchronizer holds a sample of it.
  assign busy = request || ack_ring || core_busy_ring;

  sync_2ff u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (ack_core),
    .sync_out (ack_ring)
  );

  // The inverted level is synchronized, which gives the copy its reset value.
  sync_2ff u_busy_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (!core_busy),
    .sync_out (core_idle_ring)
  );

  assign core_busy_ring = !core_idle_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      command_q <= '0;
      config_q <= '0;
      held_config <= '0;
      refused_q <= 1'b0;
      completed_q <= '0;
      bearer_q <= '0;
      avail_q <= '0;
      sn_q <= '0;
      request <= 1'b0;
    end else begin
      if (reg_write && reg_addr == ADDR_CONFIG) begin
        config_q <= reg_wdata[6:0];
      end
      if (reg_write && reg_addr == ADDR_COMMAND && !busy) begin
        command_q <= reg_wdata[9:0];
        held_config <= config_q;
        request <= 1'b1;
      end
      if (request && ack_ring) begin
        request <= 1'b0;
        refused_q <= result_refused;
        completed_q <= completed_q + 8'd1;
        if (command_q[9:8] == 2'd3) begin
          bearer_q <= result_state;
          avail_q <= result_avail;
          sn_q <= result_sn;
        end
      end
    end
  end

  always_comb begin
    case (reg_addr)
      ADDR_ID: reg_rdata = 16'h524C;
      ADDR_COMMAND: reg_rdata = {6'd0, command_q};
      ADDR_CONFIG: reg_rdata = {9'd0, config_q};
      ADDR_STATUS: reg_rdata = {completed_q, 6'd0, refused_q, busy};
      ADDR_BEARER: reg_rdata = {5'd0, bearer_q};
      ADDR_AVAIL: reg_rdata = avail_q;
      ADDR_SN_LOW: reg_rdata = sn_q[15:0];
      ADDR_SN_HIGH: reg_rdata = {14'd0, sn_q[17:16]};
      default: reg_rdata = 16'd0;
    endcase
  end

  // CORE SIDE
  // The command and CONFIG copy are held while the request is high, and
  // the results while the acknowledge is high, so only the two control
  // bits are synchronized.
  // The request synchronizer and the acknowledge take no core reset. A core
  // reset after a command completed would otherwise drop the acknowledge
  // that the ring side has already taken, start the command again, and give
  // its acknowledge to the ring side's next command, which is then lost.

  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_core)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      cmd_start <= 1'b0;
    end else begin
      cmd_start <= request_core && !ack_core && !running;
      if (request_core && !ack_core && !running) begin
        running <= 1'b1;
      end
      if (running && cmd_done) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running && cmd_done) begin
      ack_core <= 1'b1;
    end else if (!request_core) begin
      ack_core <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    core_busy <= running || ack_core;
  end

  always_ff @(posedge clk) begin
    if (request_core && !ack_core && !running) begin
      cmd_op <= command_q[9:8];
      cmd_bearer <= command_q[7:0];
      cmd_lcid <= held_config[5:0];
      cmd_sn18 <= held_config[6];
    end
  end

  always_ff @(posedge clk) begin
    if (running && cmd_done) begin
      result_refused <= cmd_refused;
      result_state <= cmd_state;
      result_avail <= cmd_avail;
      result_sn <= cmd_sn;
    end
  end

  logic unused_read;
  assign unused_read = ^{reg_read, reg_wdata[15:10]};

endmodule
