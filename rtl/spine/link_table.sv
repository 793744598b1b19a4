// Block link table and free list, in flops.
module link_table
  import rlc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // LANE LOOKUPS
  input  logic [LANES-1:0]      lookup_valid,
  input  logic [LANES-1:0][7:0] lookup_block,
  output logic [LANES-1:0]      lookup_ready,
  output logic [LANES-1:0]      answer_valid,
  output logic [7:0]            answer_next,

  // FREE LIST POP
  input  logic                  pop_req,
  output logic                  pop_grant,
  output logic [7:0]            pop_block,
  output logic [8:0]            free_count,

  // SECOND READ PORT
  input  logic [7:0]            walk_block,
  output logic [7:0]            walk_next,

  // FREE A CHAIN
  input  logic                  free_valid,
  input  logic [7:0]            free_first,
  input  logic [7:0]            free_last,
  input  logic [6:0]            free_blocks
);

  logic [BLOCKS-1:0][7:0] link;
  logic [7:0] free_head;
  logic [7:0] free_tail;
  logic [8:0] count;

  // SHARED PORT ARBITRATION
  // A free-list pop that is granted comes first, and the lanes share what is
  // left in turn. A pop waiting on an empty list must not hold the port,
  // because the lanes' lookups are what lets blocks be freed.
  logic [1:0]       lane_pointer;
  logic [3:0]       rotated;
  logic [1:0]       winner_offset;
  logic             lane_found;
  logic [1:0]       winner;

  // A pop reads the new head through the lookup port in the next cycle,
  // which the pop has kept free of lookups. No pop is granted meanwhile.
  logic       pop_reading;

  assign pop_grant = pop_req && (count != 9'd0) && !pop_reading;
  assign pop_block = free_head;
  assign rotated = 4'((8'({lookup_valid, lookup_valid}) >> lane_pointer));

  always_comb begin
    lane_found = 1'b0;
    winner_offset = '0;
    for (int k = 3; k >= 0; k--) begin
      if (rotated[k]) begin
        lane_found = 1'b1;
        winner_offset = 2'(k);
      end
    end
  end

  assign winner = lane_pointer + winner_offset;

  always_comb begin
    lookup_ready = '0;
    if (!pop_grant && lane_found) begin
      lookup_ready[winner] = 1'b1;
    end
  end

  logic       lookup_taken;
  logic [1:0] lookup_lane;
  logic [7:0] lookup_addr;
  logic [7:0] port_next;       // the shared port's read

  assign port_next = link[pop_reading ? free_head : lookup_addr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_pointer <= '0;
      lookup_taken <= 1'b0;
      pop_reading <= 1'b0;
      answer_valid <= '0;
    end else begin
      lookup_taken <= (lookup_ready != '0);
      pop_reading <= pop_grant;
      if (lookup_ready != '0) begin
        lane_pointer <= winner + 2'd1;
      end
      answer_valid <= '0;
      if (lookup_taken) begin
        answer_valid[lookup_lane] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_ready != '0) begin
      lookup_lane <= winner;
      lookup_addr <= lookup_block[winner];
    end
    if (lookup_taken) begin
      answer_next <= port_next;
    end
  end

  assign walk_next = link[walk_block];
  assign free_count = count;

  // FREE LIST
  // A chain is always linked behind the old tail, even when the list is
  // empty, because the old tail is then the last block taken by ingress
  // and its SDU may still need that link.
  logic [8:0] count_after_pop;

  assign count_after_pop = count - {8'd0, pop_grant};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BLOCKS; b++) begin
        link[b] <= 8'(b + 1);
      end
      free_head <= 8'd0;
      free_tail <= 8'(BLOCKS - 1);
      count <= 9'(BLOCKS);
    end else begin
      if (free_valid) begin
        link[free_tail] <= free_first;
        free_tail <= free_last;
      end
      // The pop's late grant stays off the head's select. A chain freed in
      // the cycle that empties the list is linked behind the popped block,
      // so the delayed read finds it there.
      if (free_valid && (count == 9'd0)) begin
        free_head <= free_first;
      end else if (pop_reading) begin
        free_head <= port_next;
      end
      count <= count_after_pop + (free_valid ? {2'b00, free_blocks} : 9'd0);
    end
  end

endmodule
