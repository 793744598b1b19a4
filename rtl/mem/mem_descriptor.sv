// SDU descriptor list behind one fakeram7_2048x39 macro, with its read data held until the next read.
module mem_descriptor (
  input  logic          clk,
  input  logic          ce,
  input  logic          we,
  input  logic [11-1:0] addr,
  input  logic [39-1:0] wdata,
  output logic [39-1:0] rdata
);

  logic          read_done;
  logic [39-1:0] rd_out;
  logic [39-1:0] held;

  fakeram7_2048x39 u_ram (
    .rd_out  (rd_out),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  always_ff @(posedge clk) begin
    read_done <= ce && !we;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      held <= rd_out;
    end
  end

  assign rdata = read_done ? rd_out : held;

endmodule
