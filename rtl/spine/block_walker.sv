// Advances a bearer's current block along its chain, one link a cycle.
module block_walker
  import rlc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [ABT_ENTRIES-1:0][6:0]   entry_walk,
  input  logic [ABT_ENTRIES-1:0][7:0]   entry_block,

  output logic [7:0]                    link_block,
  input  logic [7:0]                    link_next,

  output logic                          walk_done,
  output logic [ABT_ENTRIES-1:0]        walk_entry,
  output logic [7:0]                    walk_block
);

  localparam int E = ABT_ENTRIES;

  logic         busy;
  logic [E-1:0] target;
  logic [7:0]   block;
  logic [6:0]   steps;
  logic [E-1:0] pick;
  logic [7:0]   pick_block;
  logic [6:0]   pick_steps;

  always_comb begin
    pick = '0;
    pick_block = '0;
    pick_steps = '0;
    for (int e = E - 1; e >= 0; e--) begin
      if (entry_walk[e] != 7'd0) begin
        pick = '0;
        pick[e] = 1'b1;
        pick_block = entry_block[e];
        pick_steps = entry_walk[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      target <= '0;
    end else if (!busy) begin
      if (pick != '0) begin
        busy <= 1'b1;
        target <= pick;
      end
    end else if (steps == 7'd1) begin
      busy <= 1'b0;
      target <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!busy) begin
      block <= pick_block;
      steps <= pick_steps;
    end else begin
      block <= link_next;
      steps <= steps - 7'd1;
    end
  end

  assign link_block = block;
  assign walk_done = busy && (steps == 7'd1);
  assign walk_entry = target;
  assign walk_block = link_next;

endmodule
