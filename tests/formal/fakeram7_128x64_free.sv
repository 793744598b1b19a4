// Staging macro that returns a free word after a read and free noise after any other cycle.
module fakeram7_128x64 (
  output logic [64-1:0] rd_out,
  input  logic [7-1:0]  addr_in,
  input  logic          we_in,
  input  logic [64-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  // The next values are left undriven and become free inputs in every cycle. They pass through
  // registers so that the miter can name them and give both copies the same read word.
  logic [64-1:0] word;
  logic [64-1:0] word_next;
  logic [64-1:0] noise;
  logic [64-1:0] noise_next;

  always_ff @(posedge clk) begin
    word <= word_next;
    noise <= noise_next;
  end

  always_ff @(posedge clk) begin
    rd_out <= (ce_in && !we_in) ? word : noise;
  end

endmodule
