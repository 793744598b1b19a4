// Samples the bank data with its slot token, rotates it and latches each piece's context.
module aligner (
  input  logic         clk,
  input  logic         rst_n,

  // READ DATA AND TOKEN
  input  logic         rd_valid,
  input  logic [127:0] rd_data,
  input  logic         token_data,
  input  logic         token_gap,
  input  logic         token_first,
  input  logic         token_last,
  input  logic         token_empty,
  input  logic [3:0]   token_rot,

  // PIECE CONTEXT FROM THE JOB TABLE
  output logic         ctx_take,
  input  logic [5:0]   ctx_lcid,
  input  logic [1:0]   ctx_si,
  input  logic [17:0]  ctx_sn,
  input  logic [15:0]  ctx_so,
  input  logic         ctx_sn18,
  input  logic [15:0]  ctx_length,
  input  logic [3:0]   ctx_header,
  input  logic         ctx_lead,
  input  logic         ctx_flush,
  input  logic [4:0]   ctx_last_bytes,
  input  logic         ctx_eog,
  input  logic [15:0]  ctx_pad,
  input  logic [3:0]   ctx_carrier,

  output logic         retire,

  // ROTATED BEAT AND LATCHED CONTEXT
  output logic         beat_data,
  output logic         beat_gap,
  output logic         beat_first,
  output logic         beat_last,
  output logic [127:0] beat_rotated,
  output logic [5:0]   piece_lcid,
  output logic [1:0]   piece_si,
  output logic [17:0]  piece_sn,
  output logic [15:0]  piece_so,
  output logic         piece_sn18,
  output logic [15:0]  piece_length,
  output logic [3:0]   piece_header,
  output logic [3:0]   piece_rot,
  output logic         piece_lead,
  output logic         piece_flush,
  output logic [4:0]   piece_last_bytes,
  output logic         piece_empty,
  output logic         piece_eog,
  output logic [15:0]  piece_pad,
  output logic [3:0]   piece_carrier
);

  // ROTATE
  // The bank beat is rotated straight from the port, which takes a cycle off
  // the latency from grant to output. Byte k of the rotated beat is byte
  // (k + rot) mod 16 of the bank beat.
  logic [255:0] doubled;
  logic [127:0] rotated;

  assign doubled = {rd_data, rd_data};
  assign rotated = doubled[{1'b0, token_rot, 3'b000} +: 128];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_data <= 1'b0;
      beat_gap <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_data <= token_data;
      beat_gap <= token_gap;
      beat_first <= token_first;
      beat_last <= token_last;
    end
  end

  always_ff @(posedge clk) begin
    beat_rotated <= rotated;
  end

  // CONTEXT AND RETIRE
  // A piece retires once the context is latched and its last beat is in,
  // because only then may the spine reuse its job entry.
  assign ctx_take = (token_data && token_first) || (token_gap && token_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire <= 1'b0;
    end else begin
      retire <= (token_data && token_last) || (token_gap && token_empty);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_empty <= 1'b0;
      piece_eog <= 1'b0;
      piece_flush <= 1'b0;
      piece_lead <= 1'b0;
    end else if (ctx_take) begin
      piece_empty <= token_gap;
      piece_eog <= ctx_eog;
      piece_flush <= ctx_flush;
      piece_lead <= ctx_lead;
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_take) begin
      piece_lcid <= ctx_lcid;
      piece_si <= ctx_si;
      piece_sn <= ctx_sn;
      piece_so <= ctx_so;
      piece_sn18 <= ctx_sn18;
      piece_length <= ctx_length;
      piece_header <= ctx_header;
      piece_rot <= token_rot;
      piece_last_bytes <= ctx_last_bytes;
      piece_pad <= ctx_pad;
      piece_carrier <= ctx_carrier;
    end
  end

  // CHECKS
  // Each check is judged from the second edge on and skips reset edges. Before the first edge
  // the synchronized reset is as random as the state, so a check in that cycle proves nothing.
  assert property (@(posedge clk) 1'b1 |=> !rst_n || token_data == rd_valid);

endmodule
