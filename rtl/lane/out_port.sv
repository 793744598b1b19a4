// Lane output port with byte enables, framing and a registered ready.
module out_port #(
  parameter int SLOTS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // BEATS IN
  input  logic         push_valid,
  input  logic [127:0] push_data,
  input  logic         push_first,
  input  logic         push_end,
  input  logic [4:0]   push_bytes,
  input  logic         push_eog,
  input  logic [15:0]  push_pad,
  input  logic [3:0]   push_carrier,
  output logic         pop,           // an entry was taken last cycle and leaves now

  output logic         subpdu_done,   // a subPDU's last beat was taken last cycle

  // OUTPUT
  output logic         pdu_valid,
  input  logic         pdu_ready,
  output logic [127:0] pdu_data,
  output logic [15:0]  pdu_be,
  output logic         pdu_first,
  output logic         pdu_last,
  output logic         pdu_eog,
  output logic [3:0]   pdu_carrier,
  output logic [15:0]  pdu_pad
);

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  be;
    logic         first;
    logic         last;
    logic         eog;
    logic [3:0]   carrier;
    logic [15:0]  pad;
  } slot_t;

  // FORMAT
  slot_t      incoming;
  logic       empty_beat;

  assign empty_beat = push_end && (push_bytes == 5'd0);

  always_comb begin
    incoming.data = push_data;
    incoming.be = 16'hFFFF;
    if (push_end) begin
      for (int k = 0; k < 16; k++) begin
        incoming.be[k] = (5'(k) < push_bytes);
      end
    end
    incoming.first = push_first && !empty_beat;
    incoming.last = push_end && !empty_beat;
    incoming.eog = push_eog;
    incoming.carrier = push_carrier;
    incoming.pad = push_eog ? push_pad : 16'd0;
  end

  // TAKE TRACKING
  // pdu_ready is only registered. The beat shown last cycle was taken if
  // ready was high then, so this cycle shows the next entry. The output is a
  // two-way choice between the first two entries, made by flops.
  logic ready_q;
  logic shown_valid_q;
  logic shown_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      shown_valid_q <= 1'b0;
      shown_last_q <= 1'b0;
    end else begin
      ready_q <= pdu_ready;
      shown_valid_q <= pdu_valid;
      shown_last_q <= pdu_last;
    end
  end

  assign pop = ready_q && shown_valid_q;
  assign subpdu_done = pop && shown_last_q;

  // SLOTS
  slot_t      slots [SLOTS];
  logic [2:0] count;
  logic [2:0] fill;

  assign fill = count - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= fill + {2'd0, push_valid};
    end
  end

  // Only the framing flags and byte enables are reset, so that none of them
  // is unknown after reset. The data fields need no reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        slots[i].first <= 1'b0;
        slots[i].last <= 1'b0;
        slots[i].eog <= 1'b0;
        slots[i].be <= '0;
      end
    end else begin
      for (int i = 0; i < SLOTS - 1; i++) begin
        if (push_valid && (fill == 3'(i))) begin
          slots[i].first <= incoming.first;
          slots[i].last <= incoming.last;
          slots[i].eog <= incoming.eog;
          slots[i].be <= incoming.be;
        end else if (pop) begin
          slots[i].first <= slots[i + 1].first;
          slots[i].last <= slots[i + 1].last;
          slots[i].eog <= slots[i + 1].eog;
          slots[i].be <= slots[i + 1].be;
        end
      end
      if (push_valid && (fill == 3'(SLOTS - 1))) begin
        slots[SLOTS - 1].first <= incoming.first;
        slots[SLOTS - 1].last <= incoming.last;
        slots[SLOTS - 1].eog <= incoming.eog;
        slots[SLOTS - 1].be <= incoming.be;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS - 1; i++) begin
      if (push_valid && (fill == 3'(i))) begin
        slots[i].data <= incoming.data;
        slots[i].carrier <= incoming.carrier;
        slots[i].pad <= incoming.pad;
      end else if (pop) begin
        slots[i].data <= slots[i + 1].data;
        slots[i].carrier <= slots[i + 1].carrier;
        slots[i].pad <= slots[i + 1].pad;
      end
    end
    if (push_valid && (fill == 3'(SLOTS - 1))) begin
      slots[SLOTS - 1].data <= incoming.data;
      slots[SLOTS - 1].carrier <= incoming.carrier;
      slots[SLOTS - 1].pad <= incoming.pad;
    end
  end

  // OUTPUT SELECT
  slot_t shown;

  assign shown = pop ? slots[1] : slots[0];
  assign pdu_valid = pop ? (count >= 3'd2) : (count != 3'd0);
  assign pdu_data = shown.data;
  assign pdu_be = shown.be;
  assign pdu_first = shown.first;
  assign pdu_last = shown.last;
  assign pdu_eog = shown.eog;
  assign pdu_carrier = shown.carrier;
  assign pdu_pad = shown.pad;

  // CHECKS
  // Each check is judged from the second edge on and skips reset edges. Before the first edge
  // the synchronized reset is as random as the state, so a check in that cycle proves nothing.
  assert property (@(posedge clk) 1'b1 |=> !rst_n || count <= 3'(SLOTS));
  assert property (@(posedge clk) rst_n && pdu_valid && !pdu_ready |=> !rst_n || (pdu_valid && $stable(pdu_data) && $stable(pdu_be)));

endmodule
