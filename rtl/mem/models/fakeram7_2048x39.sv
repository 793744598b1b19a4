// Behavioural model of the fakeram7_2048x39 macro with a plain overwrite.
module fakeram7_2048x39 (
  output logic [39-1:0] rd_out,
  input  logic [11-1:0] addr_in,
  input  logic          we_in,
  input  logic [39-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [39-1:0] mem [2048];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
