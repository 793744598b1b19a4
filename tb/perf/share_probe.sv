// Counts bearer-table events of the lane share that the bench cannot see at the array's ports.
`define SHARE_ABT rlc_array_tb.dut.u_abt

module share_probe (
  input logic clk
);

  import rlc_pkg::*;

  localparam int E = ABT_ENTRIES;

  longint         same_cycle;     // the loop stage raises a lane count that the segmenter lowers
  longint         parked_reads;   // read commands answered for a parked bearer
  int             most_unserved;  // largest count of unserved reservations in one entry
  logic [E-1:0]   flush_waited;   // entries that held a flush waiting for reservations with data

  initial begin
    same_cycle = 0;
    parked_reads = 0;
    most_unserved = 0;
    flush_waited = '0;
  end

  always @(posedge clk) begin
    if (`SHARE_ABT.rst_n) begin
      for (int e = 0; e < E; e++) begin
        for (int p = 0; p < LANES; p++) begin
          if (`SHARE_ABT.resv_lanes[e][p] && `SHARE_ABT.seg_served && `SHARE_ABT.seg_served_entry[e]
              && `SHARE_ABT.seg_served_lane == 2'(p)) begin
            same_cycle++;
          end
        end
        if (`SHARE_ABT.valid_q[e] && int'(9'(`SHARE_ABT.next_resv_q[e] - `SHARE_ABT.next_serve_q[e])) > most_unserved) begin
          most_unserved = int'(9'(`SHARE_ABT.next_resv_q[e] - `SHARE_ABT.next_serve_q[e]));
          if (most_unserved % 64 == 0) begin
            $display("SHARE PROBE: entry %0d (bearer %0d) has %0d unserved reservations at cycle %0d", e,
                     `SHARE_ABT.bearer_q[e], most_unserved, rlc_array_tb.cycle);
          end
        end
        if (`SHARE_ABT.valid_q[e] && `SHARE_ABT.flush_q[e] && `SHARE_ABT.pending_q[e] != 9'd0) begin
          flush_waited[e] = 1'b1;
        end
      end

      // The engine answers a read of a bearer that no entry holds
      if (`SHARE_ABT.cmd_fsm == 2'd2 && `SHARE_ABT.engine_done && `SHARE_ABT.cmd_op_q == 2'd3
          && `SHARE_ABT.cmd_parked) begin
        parked_reads++;
        $display("SHARE PROBE: read of parked bearer %0d at cycle %0d", `SHARE_ABT.cmd_bearer_q, rlc_array_tb.cycle);
      end
    end
  end

  // A run that fails stops before this summary, so the events above are also printed as they happen
  final begin
    $display("SHARE PROBE: %0d cycles with a lane count raised and lowered together, %0d reads of a parked bearer, at most %0d unserved reservations in one entry, entries with a waiting flush %04h",
             same_cycle, parked_reads, most_unserved, flush_waited);
  end

endmodule

bind rlc_array_tb share_probe u_share_probe (.clk(clk));
