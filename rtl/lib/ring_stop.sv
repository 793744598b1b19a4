// One node of the configuration ring, with a register access port for its owner.
module ring_stop (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in,
  output logic [15:0] ring_out,

  // REGISTER ACCESS
  output logic        reg_write,
  output logic        reg_read,
  output logic [10:0] reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  logic        data_phase;   // the previous word was a command
  logic        target;       // that command is ours
  logic        write_cmd;
  logic [10:0] addr_q;
  logic        is_command;
  logic [15:0] forwarded;

  assign is_command = ring_in[15] && !data_phase;

  // COMMAND TRACKING
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      data_phase <= 1'b0;
      target <= 1'b0;
      write_cmd <= 1'b0;
      addr_q <= '0;
    end else begin
      data_phase <= is_command;
      if (is_command) begin
        target <= (ring_in[13:11] == 3'd0);
        write_cmd <= ring_in[14];
        addr_q <= ring_in[10:0];
      end
    end
  end

  // REGISTER PORT
  assign reg_write = data_phase && target && write_cmd;
  assign reg_read = data_phase && target && !write_cmd;
  assign reg_addr = addr_q;
  assign reg_wdata = ring_in;

  // FORWARDING
  always_comb begin
    forwarded = ring_in;
    if (is_command) begin
      forwarded[13:11] = ring_in[13:11] - 3'd1;
    end else if (reg_read) begin
      forwarded = reg_rdata;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out <= '0;
    end else begin
      ring_out <= forwarded;
    end
  end

endmodule
