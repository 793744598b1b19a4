// Core and ring clocks for the PDU_COUNT age check, one formal step to each half clk period.
module lane_regs_clocks (
  input subpdu_done,
  input ring_toggle,
  input reset_request,
  input arm
);

  // The ring clock's half period is 4 to 6 steps, so its period is 4 to 6 clk cycles at any phase.
  // With RING_FIXED it is exactly 5 clk cycles, at a phase chosen in the first step.
  reg       clk = 1'b0;
  reg       ring_clk = 1'b0;
  reg [2:0] ring_timer;

`ifdef RING_FIXED
  initial assume (ring_timer <= 3'd4);
  wire      ring_edge_due = ring_timer == 3'd4;
`else
  initial assume (ring_timer == 3'd0);
  wire      ring_edge_due = (ring_timer >= 3'd3 && ring_toggle) || ring_timer == 3'd5;
`endif

  always @($global_clock) begin
    clk <= !clk;
    ring_clk <= ring_clk ^ ring_edge_due;
    ring_timer <= ring_edge_due ? 3'd0 : ring_timer + 3'd1;
  end

  lane_regs_age check (
    .clk (clk),
    .ring_clk (ring_clk),
    .subpdu_done (subpdu_done),
    .reset_request (reset_request),
    .arm (arm)
  );

endmodule
