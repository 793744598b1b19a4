// Behavioural model of the fakeram_256x64 macro with a plain overwrite and read data only after a read.
module fakeram_256x64 (
  output logic [64-1:0] rd_out,
  input  logic [8-1:0] addr_in,
  input  logic          we_in,
  input  logic [64-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [64-1:0] mem [256];
  logic [64-1:0] noise;

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  // A two-state simulator turns each X into one fixed value, so the X is mixed with a
  // generator that steps every cycle, and rd_out never holds after an idle or write cycle.
  always_ff @(posedge clk) begin
    noise <= noise * 64'h5851f42d4c957f2d + 64'd1;
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}} ^ noise ^ (noise >> 32);
    end
  end

endmodule
