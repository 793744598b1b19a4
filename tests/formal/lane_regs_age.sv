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

`ifndef PORTS_ONLY
  // VALUE STRENGTHENING
  // Each copy loaded in the window lies behind pdu_count by no more than the mark does. The
  // differences are taken modulo 2**16 and stay far below a wrap, because the window is bounded in
  // clk cycles through its ring edges. The bounds of 4 and 8 clk cycles to a ring edge are looser
  // than the clocks' 4 to 6, to leave room for the edge being seen up to a cycle late.
  logic       held_window = 1'b0;   // count_held was loaded inside the window
  logic       ring_window = 1'b0;   // count_ring was loaded from such a copy
  logic [7:0] elapsed = 8'd0;       // clk edges since the window opened, counting that one
  logic [3:0] since_edge = 4'd0;    // clk edges since the last counted ring edge
  logic       counting;
  logic       counted_edge;

  assign counting = marked && !closed && mark_age != 5'd17;
  assign counted_edge = marked && ring_clk && !ring_seen && mark_age != 5'd17;

  always_ff @(posedge clk) begin
    if ((marked || opening) && rst_n && !dut.request && !dut.acknowledge_core) begin
      held_window <= 1'b1;
    end
    if (opening) begin
      elapsed <= 8'd1;
      since_edge <= 4'd0;
    end else if (marked && mark_age != 5'd17) begin
      elapsed <= elapsed + 8'd1;
      since_edge <= counted_edge ? 4'd0 : since_edge + 4'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && dut.request_ring && !dut.acknowledge) begin
      ring_window <= held_window;
    end
  end

  always_comb begin
    assert (mark_age <= 5'd17);
    if (marked) begin
      assert (ring_rst_n && ring_reset_length == 3'd4);
    end else begin
      assert (mark_age == 5'd0 && !held_window && !ring_window);
    end
    if (counting) begin
      // window length
      assert (since_edge <= 4'd7);
      assert (elapsed <= 8'(8 * mark_age) + 8'(since_edge) + 8'd1);
      assert (8'(4 * mark_age) <= elapsed + 8'd3);
      assert (16'(dut.pdu_count - mark) <= 16'(elapsed));

      // copies from the window
      if (held_window) begin
        assert (16'(dut.pdu_count - dut.count_held) <= 16'(dut.pdu_count - mark));
      end
      if (ring_window) begin
        assert (16'(dut.pdu_count - dut.count_ring) <= 16'(dut.pdu_count - mark));
      end
      if (mark_age == 5'd16) begin
        assert (ring_window);
      end
    end
  end
`endif
`endif

endmodule
