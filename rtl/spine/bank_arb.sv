// Payload bank arbiter: one lane read or the ingress write per bank and cycle.
module bank_arb
  import rlc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // LANE READS
  input  logic [LANES-1:0]       rd_req_valid,
  input  logic [LANES-1:0][7:0]  rd_req_block,
  input  logic [LANES-1:0][2:0]  rd_req_beat,
  output logic [LANES-1:0]       rd_req_ready,

  // INGRESS WRITE
  input  logic                   wr_req,
  input  logic [2:0]             wr_bank,
  input  logic [7:0]             wr_row,
  input  logic [127:0]           wr_data,
  output logic                   wr_grant,

  // READ DATA AND ITS OWNER, TWO CYCLES AFTER THE GRANT
  output logic [BANKS-1:0][127:0] bank_rdata,
  output logic [BANKS-1:0]        bank_read,
  output logic [BANKS-1:0][1:0]   bank_lane
);

  logic [BANKS-1:0][LANES-1:0] want;
  logic [BANKS-1:0][1:0]       pointer;
  logic [BANKS-1:0]            lane_wins;
  logic [BANKS-1:0][1:0]       winner;
  logic [2:0]                  refusals;
  logic                        ingress_first;

  assign ingress_first = (refusals == 3'd4);

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      logic [3:0] rotated;
      logic [1:0] offset;
      logic       found;
      for (int p = 0; p < LANES; p++) begin
        want[k][p] = rd_req_valid[p] && (rd_req_beat[p] == 3'(k));
      end
      rotated = 4'((8'({want[k], want[k]}) >> pointer[k]));
      found = 1'b0;
      offset = '0;
      for (int j = 3; j >= 0; j--) begin
        if (rotated[j]) begin
          found = 1'b1;
          offset = 2'(j);
        end
      end
      winner[k] = pointer[k] + offset;
      lane_wins[k] = found && !(ingress_first && wr_req && (wr_bank == 3'(k)));
    end
  end

  always_comb begin
    rd_req_ready = '0;
    for (int k = 0; k < BANKS; k++) begin
      if (lane_wins[k]) begin
        rd_req_ready[winner[k]] = 1'b1;
      end
    end
  end

  assign wr_grant = wr_req && !lane_wins[wr_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      refusals <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        if (lane_wins[k]) begin
          pointer[k] <= winner[k] + 2'd1;
        end
      end
      if (wr_grant) begin
        refusals <= '0;
      end else if (wr_req && !ingress_first) begin
        refusals <= refusals + 3'd1;
      end
    end
  end

  // MACRO INPUT REGISTERS
  logic [BANKS-1:0]      ce_q;
  logic [BANKS-1:0]      we_q;
  logic [BANKS-1:0][7:0] addr_q;
  logic [BANKS-1:0][1:0] lane_q;
  logic [127:0]          wdata_q;
  logic [BANKS-1:0]      read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= '0;
      we_q <= '0;
      read_q <= '0;
      bank_read <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        ce_q[k] <= lane_wins[k] || (wr_grant && (wr_bank == 3'(k)));
        we_q[k] <= !lane_wins[k] && wr_grant && (wr_bank == 3'(k));
        read_q[k] <= lane_wins[k];
      end
      bank_read <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      if (lane_wins[k]) begin
        addr_q[k] <= rd_req_block[winner[k]];
        lane_q[k] <= winner[k];
      end else if (wr_grant && (wr_bank == 3'(k))) begin
        addr_q[k] <= wr_row;
      end
      bank_lane[k] <= lane_q[k];
    end
    if (wr_grant) begin
      wdata_q <= wr_data;
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    mem_payload_bank u_bank (
      .clk   (clk),
      .ce    (ce_q[k]),
      .we    (we_q[k]),
      .addr  (addr_q[k]),
      .wdata (wdata_q),
      .rdata (bank_rdata[k])
    );
  end

endmodule
