// Shifts known patterns through every scan chain and checks each scan output.
`timescale 1ns / 1ps
`include "scan_chains.svh"

module scan_shifter (
  input  logic clk,
  input  logic ring_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic done
);

  // PATTERN
  localparam int FLUSH = LONGEST + 8;
  localparam int WINDOW = LONGEST + 8;
  localparam int RANDOM = 256;
  localparam int STREAM = FLUSH + 2 * WINDOW + RANDOM;

  function automatic logic pattern(int chain, int cycle);
    int step;
    logic [31:0] mix;
    if (cycle < FLUSH) return 1'b0;
    step = cycle - FLUSH;
    if (step < WINDOW) return step == 0;
    step -= WINDOW;
    if (step < WINDOW) return step % 2 == 0;
    step -= WINDOW;
    mix = (step + 1) * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca6b;
    mix ^= mix >> 15;
    return mix[7];
  endfunction

  // CHAINS
  logic [CHAINS-1:0] finished;
  int errors [CHAINS];
  int arrival [CHAINS];
  int checked [CHAINS];
  logic level [CHAINS];

  initial scan_in = '0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clock = RING[chain] ? ring_clk : clk;
    int shifts = 0;

    initial begin
      finished[chain] = 1'b0;
      errors[chain] = 0;
      arrival[chain] = -1;
      checked[chain] = 0;
    end

    always @(posedge shift_clock) shifts <= shifts + 1;

    // The output is sampled at the falling edge, half a period after the last shift, and the
    // next input bit is set up there too.
    always @(negedge shift_clock) begin
      logic seen;
      seen = scan_out[chain] ^ INVERT[chain];
      if (shifts >= LENGTH[chain] && shifts - LENGTH[chain] < STREAM) begin
        checked[chain]++;
        if (seen !== pattern(chain, shifts - LENGTH[chain])) begin
          errors[chain]++;
          if (errors[chain] <= 4)
            $error("chain %0d: scan_out is %b after %0d shifts, %b expected", chain, scan_out[chain],
                   shifts, pattern(chain, shifts - LENGTH[chain]) ^ INVERT[chain]);
        end
      end
      // The walking one shows as the first change from the level that the flush left.
      if (shifts == FLUSH) level[chain] = seen;
      if (arrival[chain] < 0 && shifts > FLUSH && seen !== level[chain]) arrival[chain] = shifts - FLUSH;
      if (shifts < STREAM) scan_in[chain] <= pattern(chain, shifts);
      if (shifts >= STREAM + LENGTH[chain]) finished[chain] <= 1'b1;
    end
  end

  // SUMMARY
  assign done = &finished;

  initial begin
    int failures;
    wait (done);
    failures = 0;
    $display("chain  length  walking one after  bits checked  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %17d  %12d  %10d", chain, LENGTH[chain], arrival[chain], checked[chain], errors[chain]);
      if (arrival[chain] != LENGTH[chain])
        $error("chain %0d: the walking one arrived after %0d shifts, not %0d", chain, arrival[chain], LENGTH[chain]);
      if (arrival[chain] != LENGTH[chain] || errors[chain] != 0 || checked[chain] != STREAM) failures++;
    end
    if (failures != 0) $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $display("SCAN SHIFT PASS: %0d chains, %0d bits each", CHAINS, STREAM);
    $finish;
  end

endmodule
