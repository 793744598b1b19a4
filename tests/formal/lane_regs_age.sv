// PDU_COUNT age check of one lane node, with its own core resets and a window on the ring clock.
module lane_regs_age (
  input  logic clk,
  input  logic ring_clk,
  input  logic subpdu_done,
  input  logic reset_request,   // a core reset starts or goes on at this clk edge
  input  logic arm              // open a window at this clk edge
);

  // RESETS
  // A core reset lasts at least 4 clk cycles and may come at any time. The ring is reset once at
  // the start for 4 of its cycles.
  logic       rst_n = 1'b0;
  logic [2:0] reset_length = 3'd0;
  logic       ring_rst_n = 1'b0;
  logic [2:0] ring_reset_length = 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_length != 3'd4) begin
      reset_length <= reset_length + 3'd1;
    end else begin
      rst_n <= !reset_request;
      reset_length <= !reset_request ? 3'd0 : rst_n ? 3'd1 : 3'd4;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset_length != 3'd4) begin
      ring_reset_length <= ring_reset_length + 3'd1;
    end else begin
      ring_rst_n <= 1'b1;
    end
  end

  // COMPLETIONS
  // For the stability check no subPDU completes in the first 100 clk cycles after a core reset.
  // The array guarantees more, since its ports take nothing until the 256-cycle sweep ends.
  logic completion;

`ifdef STABLE
  logic [6:0] quiet = 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 7'd0;
    end else if (quiet != 7'd100) begin
      quiet <= quiet + 7'd1;
    end
  end

  assign completion = subpdu_done && (quiet == 7'd100);
`else
  assign completion = subpdu_done;
`endif

  // NODE
  logic [15:0] ring_out;

  lane_regs dut (
    .clk, .rst_n, .ring_clk, .ring_rst_n, .subpdu_done (completion), .ring_in ('0), .ring_out
  );

  // WINDOW
  // One window per trace opens at a free clk edge out of reset and counts the ring's rising edges
  // as clk sees them, at most one clk cycle late. The claims are checked in the ring cycle after
  // the 16th edge. A core reset closes the window for good, since the ring registers keep their
  // values through a reset.
  logic        marked = 1'b0;
  logic        closed = 1'b0;
  logic        opening;
  logic [15:0] mark = 16'd0;
  logic [4:0]  mark_age = 5'd0;
  logic        ring_seen = 1'b0;

  assign opening = !marked && !closed && arm && rst_n && ring_rst_n;

  always_ff @(posedge clk) begin
    ring_seen <= ring_clk;
    if (opening) begin
      marked <= 1'b1;
      mark <= dut.pdu_count;
    end
    if (marked && !rst_n) begin
      closed <= 1'b1;
    end
    if (marked && ring_clk && !ring_seen && mark_age != 5'd17) begin
      mark_age <= mark_age + 5'd1;
    end
  end

`ifdef FRESH
  // FRESH TRANSFER
  // The core side loads the held count in the window, and the ring side then loads that copy.
  logic held_fresh = 1'b0;
  logic ring_fresh = 1'b0;

  always_ff @(posedge clk) begin
    if ((marked || opening) && rst_n && !dut.request && !dut.acknowledge_core) begin
      held_fresh <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && dut.request_ring && !dut.acknowledge && held_fresh) begin
      ring_fresh <= 1'b1;
    end
  end

  always_comb begin
    if (marked && !closed && mark_age == 5'd16) begin
      assert (ring_fresh);
    end
  end
`endif

`ifdef STABLE
  // STABLE COPY
  // Whenever the ring side loads, the held count has kept its value over the last two clk edges,
  // so the ring side never samples it while the core side loads it. A change made by a core reset
  // is left out, because nothing on the core side can hold it back.
  logic [15:0] held_last [2];
  logic        held_reset [2];
  logic        ring_load_ok = 1'b1;

  always_ff @(posedge clk) begin
    held_last[0] <= dut.count_held;
    held_last[1] <= held_last[0];
    held_reset[0] <= !rst_n;
    held_reset[1] <= held_reset[0];
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && dut.request_ring && !dut.acknowledge) begin
      ring_load_ok <= (dut.count_held == held_last[0] || held_reset[0])
                   && (held_last[0] == held_last[1] || held_reset[1]);
    end
  end

  always_comb begin
    assert (ring_load_ok);
  end
`endif

`ifdef VALUE
  // The ring side's count must be one that pdu_count held in the window. The check stops after
  // this ring cycle, because pdu_count may wrap over a longer window.
  always_comb begin
    if (marked && !closed && mark_age == 5'd16) begin
      assert (16'(dut.count_ring - mark) <= 16'(dut.pdu_count - mark));
    end
  end
`endif

endmodule
