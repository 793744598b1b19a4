// Merges rotated beats into subPDU beats and places the MAC and RLC headers in front.
module header_gen (
  input  logic         clk,
  input  logic         rst_n,

  // ROTATED BEAT AND PIECE CONTEXT
  input  logic         beat_data,
  input  logic         beat_gap,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [127:0] beat_rotated,
  input  logic [5:0]   piece_lcid,
  input  logic [1:0]   piece_si,
  input  logic [17:0]  piece_sn,
  input  logic [15:0]  piece_so,
  input  logic         piece_sn18,
  input  logic [15:0]  piece_length,
  input  logic [3:0]   piece_header,
  input  logic [3:0]   piece_rot,
  input  logic         piece_lead,
  input  logic         piece_flush,
  input  logic [4:0]   piece_last_bytes,
  input  logic         piece_empty,
  input  logic         piece_eog,
  input  logic [15:0]  piece_pad,
  input  logic [3:0]   piece_carrier,

  // subPDU BEAT
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_first,
  output logic         out_end,       // last beat of the subPDU, or the empty beat
  output logic [4:0]   out_bytes,     // bytes on the end beat, 0 for the empty beat
  output logic         out_eog,
  output logic [15:0]  out_pad,
  output logic [3:0]   out_carrier
);

  logic [119:0] held;            // previous rotated beat, but its last byte
  logic [127:0] held_beat;
  logic         header_pending;  // the piece has not sent its first beat yet

  // HEADER BYTES
  logic [7:0] header [8];

  always_comb begin
    header[0] = {2'b01, piece_lcid};
    header[1] = piece_length[15:8];
    header[2] = piece_length[7:0];
    if (piece_sn18) begin
      header[3] = {2'b10, piece_si, 2'b00, piece_sn[17:16]};
      header[4] = piece_sn[15:8];
      header[5] = piece_sn[7:0];
      header[6] = piece_so[15:8];
      header[7] = piece_so[7:0];
    end else begin
      header[3] = {2'b10, piece_si, piece_sn[11:8]};
      header[4] = piece_sn[7:0];
      header[5] = piece_so[15:8];
      header[6] = piece_so[7:0];
      header[7] = 8'h00;
    end
  end

  // BEAT SELECTION
  // The first bank beat of a piece with lead 0 only fills the held register.
  logic       emit;
  logic       is_first;
  logic       is_end;
  logic [4:0] keep;              // leading bytes taken from the held beat

  assign emit = (beat_data && !(beat_first && !piece_lead)) || beat_gap;
  assign is_first = beat_first || header_pending;
  assign is_end = (beat_data && beat_last && !piece_flush) || beat_gap;
  assign keep = 5'd16 - {1'b0, piece_rot};

  // A rotation of at least one byte keeps 15 bytes at most, so the held
  // beat's last byte is never used and is not stored.
  assign held_beat = {8'h00, held};

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      if (piece_empty || (is_end && (5'(k) >= piece_last_bytes))) begin
        out_data[8 * k +: 8] = 8'h00;
      end else if (is_first && (k < 8) && (4'(k) < piece_header)) begin
        out_data[8 * k +: 8] = header[k % 8];
      end else if ((5'(k) < keep) && (piece_rot != 4'd0)) begin
        out_data[8 * k +: 8] = held_beat[8 * k +: 8];
      end else if (beat_data) begin
        out_data[8 * k +: 8] = beat_rotated[8 * k +: 8];
      end else begin
        out_data[8 * k +: 8] = 8'h00;
      end
    end
  end

  assign out_valid = emit;
  assign out_first = is_first;
  assign out_end = is_end;
  assign out_bytes = piece_empty ? 5'd0 : piece_last_bytes;
  assign out_eog = piece_eog && is_end;
  assign out_pad = piece_pad;
  assign out_carrier = piece_carrier;

  // STATE
  always_ff @(posedge clk) begin
    if (beat_data) begin
      held <= beat_rotated[119:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
    end else if (beat_data || beat_gap) begin
      header_pending <= !emit && is_first;
    end
  end

endmodule
