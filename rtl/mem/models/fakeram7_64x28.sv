// Behavioural model of the fakeram7_64x28 macro with a plain overwrite and read data only after a read.
module fakeram7_64x28 (
  output logic [28-1:0] rd_out,
  input  logic [6-1:0] addr_in,
  input  logic          we_in,
  input  logic [28-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [28-1:0] mem [64];
  logic [28-1:0] noise;

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  // A two-state simulator turns each X into one fixed value, so the X is mixed with a
  // generator that steps every cycle, and rd_out never holds after an idle or write cycle.
  always_ff @(posedge clk) begin
    noise <= noise * 28'hc957f2d + 28'd1;
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {28{1'bx}} ^ noise ^ (noise >> 14);
    end
  end

endmodule
