// Retire table: frees an SDU's block chain once its lanes have retired its pieces.
module retire
  import rlc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // PUSH FROM THE SEGMENTER
  input  logic                  push,
  input  logic [7:0]            push_first,
  input  logic [7:0]            push_last,
  input  logic [6:0]            push_blocks,
  input  logic [LANES-1:0]      push_lanes,
  output logic                  push_ready,

  // PIECE COUNTS
  input  logic [LANES-1:0]      piece_sent,
  input  logic [LANES-1:0]      lane_retire,

  // FREE TO THE LINK TABLE
  output logic                  free_valid,
  output logic [7:0]            free_first,
  output logic [7:0]            free_last,
  output logic [6:0]            free_blocks
);

  localparam int N = 32;

  // A lane holds at most LANE_JOBS pieces, so a count only has to tell that
  // many behind from level. One bit above that range keeps the sign.
  localparam int C = $clog2(LANE_JOBS + 1) + 1;

  logic [LANES-1:0]        retire_q;
  logic [LANES-1:0][C-1:0] sent_count;
  logic [LANES-1:0][C-1:0] retired_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_q <= '0;
      sent_count <= '0;
      retired_count <= '0;
    end else begin
      retire_q <= lane_retire;
      for (int p = 0; p < LANES; p++) begin
        sent_count[p] <= sent_count[p] + C'(piece_sent[p]);
        retired_count[p] <= retired_count[p] + C'(retire_q[p]);
      end
    end
  end

  // TABLE
  logic [N-1:0]                 used;
  logic [N-1:0][7:0]            first_q;
  logic [N-1:0][7:0]            last_q;
  logic [N-1:0][6:0]            blocks_q;
  logic [N-1:0][LANES-1:0]      done_q;
  logic [N-1:0][LANES-1:0][C-1:0] count_q;
  logic [N-1:0][LANES-1:0]      reached;
  logic [N-1:0]                 free_ready;
  logic [N-1:0]                 slot_pick;
  logic [N-1:0]                 free_pick;

  for (genvar i = 0; i < N; i++) begin : g_entry
    for (genvar p = 0; p < LANES; p++) begin : g_lane
      logic [C-1:0] distance;
      assign distance = retired_count[p] - count_q[i][p];
      assign reached[i][p] = done_q[i][p] || !distance[C-1];
      logic unused_distance;
      assign unused_distance = ^distance[C-2:0];
    end
    assign free_ready[i] = used[i] && (&reached[i]);
  end

  always_comb begin
    slot_pick = '0;
    free_pick = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (!used[i]) begin
        slot_pick = '0;
        slot_pick[i] = 1'b1;
      end
      if (free_ready[i]) begin
        free_pick = '0;
        free_pick[i] = 1'b1;
      end
    end
  end

  // PUSH REGISTER
  // A push is written a cycle after it arrives, and its counts are taken
  // then, when they already hold the piece that ended the SDU. Ready asks
  // for two free entries so that it can come from a register.
  logic             push_q;
  logic [7:0]       push_first_q;
  logic [7:0]       push_last_q;
  logic [6:0]       push_blocks_q;
  logic [LANES-1:0] push_lanes_q;
  logic [5:0]       free_slots;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q <= 1'b0;
      free_slots <= 6'(N);
    end else begin
      push_q <= push;
      free_slots <= free_slots - {5'd0, push_q} + {5'd0, free_pick != '0};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      push_first_q <= push_first;
      push_last_q <= push_last;
      push_blocks_q <= push_blocks;
      push_lanes_q <= push_lanes;
    end
  end

  assign push_ready = (free_slots >= 6'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      done_q <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (free_pick[i]) begin
          used[i] <= 1'b0;
        end else if (push_q && slot_pick[i]) begin
          used[i] <= 1'b1;
          done_q[i] <= ~push_lanes_q;
        end else if (used[i]) begin
          done_q[i] <= reached[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (push_q && slot_pick[i]) begin
        first_q[i] <= push_first_q;
        last_q[i] <= push_last_q;
        blocks_q[i] <= push_blocks_q;
        count_q[i] <= sent_count;
      end
    end
  end

  // FREE
  logic [7:0] pick_first;
  logic [7:0] pick_last;
  logic [6:0] pick_blocks;

  always_comb begin
    pick_first = '0;
    pick_last = '0;
    pick_blocks = '0;
    for (int i = 0; i < N; i++) begin
      if (free_pick[i]) begin
        pick_first = first_q[i];
        pick_last = last_q[i];
        pick_blocks = blocks_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= (free_pick != '0);
    end
  end

  always_ff @(posedge clk) begin
    free_first <= pick_first;
    free_last <= pick_last;
    free_blocks <= pick_blocks;
  end

endmodule
