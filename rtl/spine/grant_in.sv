// Grant port registers at the pins with a two-entry skid behind each.
module grant_in
  import rlc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hold,          // reset sweep in progress

  // PINS
  input  logic [LANES-1:0]      grant_valid,
  output logic [LANES-1:0]      grant_ready,
  input  logic [LANES-1:0][31:0] grant_data,

  // QUEUE HEADS
  output logic [LANES-1:0]      head_valid,
  output logic [LANES-1:0][31:0] head_data,
  input  logic [LANES-1:0]      head_take,

  // LANE GRANT QUEUE POPS
  input  logic [LANES-1:0]      lane_pop
);

  for (genvar p = 0; p < LANES; p++) begin : g_port
    logic        pin_valid;
    logic [31:0] pin_data;
    logic [31:0] skid_data [2];
    logic [1:0]  skid_count;
    logic [1:0]  skid_count_next;
    logic        push;
    logic        pop;
    logic        accept;
    logic [6:0]  claims;          // grants accepted and not yet popped by the lane
    logic [6:0]  claims_next;
    logic        ready_q;

    assign accept = grant_valid[p] && ready_q;

    // PIN REGISTER
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pin_valid <= 1'b0;
      end else begin
        pin_valid <= accept;
      end
    end

    always_ff @(posedge clk) begin
      if (accept) begin
        pin_data <= grant_data[p];
      end
    end

    // SKID
    assign head_valid[p] = pin_valid || (skid_count != 2'd0);
    assign head_data[p] = (skid_count != 2'd0) ? skid_data[0] : pin_data;
    assign pop = head_take[p] && (skid_count != 2'd0);
    assign push = pin_valid && !(head_take[p] && (skid_count == 2'd0));
    assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_count <= 2'd0;
      end else begin
        skid_count <= skid_count_next;
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        if (push && (skid_count == 2'd1)) begin
          skid_data[0] <= pin_data;
        end else begin
          skid_data[0] <= skid_data[1];
        end
        if (push && (skid_count == 2'd2)) begin
          skid_data[1] <= pin_data;
        end
      end else if (push) begin
        if (skid_count == 2'd0) begin
          skid_data[0] <= pin_data;
        end else begin
          skid_data[1] <= pin_data;
        end
      end
    end

    // Claims count a grant from its acceptance at the pin, so the grants
    // still in the arbiter pipeline can never overfill the lane's queue.
    // Both outcomes of the pin are prepared from registers, so that valid
    // only picks one of them.
    logic [6:0] claims_kept;     // after this cycle's pop, with no grant accepted
    logic [6:0] claims_taken;    // the same with a grant accepted
    logic       ready_kept;
    logic       ready_taken;

    assign claims_kept = claims - {6'd0, lane_pop[p]};
    assign claims_taken = claims_kept + 7'd1;
    assign claims_next = accept ? claims_taken : claims_kept;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        claims <= 7'd0;
      end else begin
        claims <= claims_next;
      end
    end

    // READY
    assign ready_kept = !hold && (skid_count_next <= 2'd1) && (claims_kept < 7'(GRANT_QUEUE));
    assign ready_taken = !hold && (skid_count_next == 2'd0) && (claims_taken < 7'(GRANT_QUEUE));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q <= 1'b0;
      end else begin
        ready_q <= accept ? ready_taken : ready_kept;
      end
    end

    // The synchronized reset clears ready as soon as it asserts, so that no
    // grant is taken in the cycle in which the reset arrives. Its release
    // never reaches the port, because ready_q is still low in the first
    // cycle after it, and the constraints rely on that.
    assign grant_ready[p] = ready_q && rst_n;

    // The release edge is found from a reset edge before it rather than from $rose, whose first
    // sample would compare against a random start state.
    assert property (@(posedge clk) !rst_n |=> !rst_n || !ready_q);
  end

endmodule
