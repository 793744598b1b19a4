// Read crossbar: a registered 4:1 in each bank group, then a 2:1 at each lane's edge.
module xbar
  import rlc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [BANKS-1:0][127:0] bank_rdata,
  input  logic [BANKS-1:0]        bank_read,
  input  logic [BANKS-1:0][1:0]   bank_lane,

  output logic [LANES-1:0]        rd_valid,
  output logic [LANES-1:0][127:0] rd_data
);

  localparam int GROUPS = 2;
  localparam int GROUP_BANKS = BANKS / GROUPS;

  logic [GROUPS-1:0][LANES-1:0][127:0] group_data;
  logic [LANES-1:0]                    east;      // data comes from banks 4 to 7

  // GROUP STAGE
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar p = 0; p < LANES; p++) begin : g_lane
      logic [127:0] selected;

      always_comb begin
        selected = '0;
        for (int j = 0; j < GROUP_BANKS; j++) begin
          if (bank_read[g * GROUP_BANKS + j] && (bank_lane[g * GROUP_BANKS + j] == 2'(p))) begin
            selected = bank_rdata[g * GROUP_BANKS + j];
          end
        end
      end

      always_ff @(posedge clk) begin
        group_data[g][p] <= selected;
      end
    end
  end

  // LANE EDGE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= '0;
      east <= '0;
    end else begin
      for (int p = 0; p < LANES; p++) begin
        logic west_hit;
        logic east_hit;
        west_hit = 1'b0;
        east_hit = 1'b0;
        for (int j = 0; j < GROUP_BANKS; j++) begin
          west_hit = west_hit || (bank_read[j] && (bank_lane[j] == 2'(p)));
          east_hit = east_hit || (bank_read[GROUP_BANKS + j] && (bank_lane[GROUP_BANKS + j] == 2'(p)));
        end
        rd_valid[p] <= west_hit || east_hit;
        east[p] <= east_hit;
      end
    end
  end

  for (genvar p = 0; p < LANES; p++) begin : g_edge
    assign rd_data[p] = east[p] ? group_data[1][p] : group_data[0][p];
  end

endmodule
