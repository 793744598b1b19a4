// Charges each cycle of one lane's output to a beat or to one cause of loss.
module lane_loss_probe (
  input  logic       clk,
  input  logic       in_window,       // the bench counts this cycle
  input  int         beat_delay,      // request register to header stage, 0 to measure it

  // READ ENGINE
  input  logic       request_req,
  input  logic       request_gap,
  input  logic       request_ready,
  input  logic       stop,
  input  logic       busy,
  input  logic       pos_known,
  input  logic       link_have,
  input  logic       gap_due,         // the finished piece still owes its flush slot
  input  logic       issue_valid,

  // HEADER STAGE AND OUTPUT
  input  logic       beat_data,
  input  logic       beat_gap,
  input  logic       emit,
  input  logic       pdu_valid,
  input  logic       pdu_ready,

  // SPINE
  input  logic       ingress_blocks,  // ingress holds the requested bank this cycle
  input  logic [4:0] spine_cause      // why the segmenter sent this lane no piece
);

  import lane_loss_pkg::*;

  localparam int HISTORY = 16;

  // SPINE CAUSE, TWO CYCLES LATE
  // A piece sent at cycle s reaches the read engine's issue port at s + 2.
  logic [4:0] spine_late [2];

  always_ff @(posedge clk) begin
    spine_late[0] <= spine_cause;
    spine_late[1] <= spine_late[0];
  end

  // REQUEST SLOT
  // The slot that the request register holds in cycle t was decided in t - 1.
  logic [4:0] empty_cause;
  logic [4:0] slot_cause;

  always_ff @(posedge clk) begin
    if (stop) begin
      empty_cause <= CAUSE_STOP;
    end else if (busy && !pos_known && !link_have) begin
      empty_cause <= CAUSE_LINK;
    end else if (!busy && !gap_due && !issue_valid) begin
      empty_cause <= spine_late[1];
    end else begin
      empty_cause <= CAUSE_OTHER;
    end
  end

  always_comb begin
    if (request_req && request_ready) begin
      slot_cause = CAUSE_BEAT;
    end else if (request_req && ingress_blocks) begin
      slot_cause = CAUSE_INGRESS;
    end else if (request_req) begin
      slot_cause = CAUSE_REFUSAL;
    end else if (request_gap) begin
      slot_cause = CAUSE_BEAT;
    end else begin
      slot_cause = empty_cause;
    end
  end

  // DELAY TO THE HEADER STAGE
  logic [4:0] slot_history [HISTORY];
  logic [4:0] slot_late;
  logic [4:0] header_cause;
  logic [4:0] output_cause;

  always_ff @(posedge clk) begin
    slot_history[0] <= slot_cause;
    for (int i = 1; i < HISTORY; i++) begin
      slot_history[i] <= slot_history[i - 1];
    end
  end

  // PIPELINE DEPTH
  // Unless it is given, the depth is taken from the lane's first bank beat,
  // counted from its accepted request to the header stage.
  int   measured_delay;
  int   count;
  logic counting;
  int   delay;

  initial begin
    measured_delay = 0;
    count = 0;
    counting = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (measured_delay == 0) begin
      if (counting) begin
        count <= count + 1;
        if (beat_data) begin
          measured_delay <= count + 1;
        end
      end else if (request_req && request_ready) begin
        counting <= 1'b1;
        count <= 0;
      end
    end
  end

  assign delay = (beat_delay != 0) ? beat_delay : measured_delay;
  assign slot_late = (delay >= 1 && delay <= HISTORY) ? slot_history[delay - 1] : CAUSE_OTHER;

  always_comb begin
    if (emit) begin
      header_cause = CAUSE_BEAT;
    end else if (beat_data) begin
      header_cause = CAUSE_FIRST;
    end else if (beat_gap || slot_late == CAUSE_BEAT) begin
      header_cause = CAUSE_OTHER;
    end else begin
      header_cause = slot_late;
    end
  end

  always_ff @(posedge clk) begin
    output_cause <= header_cause;
  end

  // COUNTS
  longint cycles;
  longint beats;
  longint lost [CAUSES];
  longint slips;                     // output beats that the slot trace did not predict

  initial begin
    cycles = 0;
    beats = 0;
    slips = 0;
    for (int c = 0; c < CAUSES; c++) begin
      lost[c] = 0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_window) begin
      cycles <= cycles + 1;
      if (pdu_valid && pdu_ready) begin
        beats <= beats + 1;
        if (output_cause != CAUSE_BEAT) begin
          slips <= slips + 1;
        end
      end else if (pdu_valid) begin
        lost[CAUSE_STOP] <= lost[CAUSE_STOP] + 1;
      end else if (output_cause == CAUSE_BEAT) begin
        lost[CAUSE_OTHER] <= lost[CAUSE_OTHER] + 1;
      end else begin
        lost[output_cause] <= lost[output_cause] + 1;
      end
    end
  end

endmodule
