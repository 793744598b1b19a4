// Causes to which the loss monitor charges a lane's idle output cycles.
package lane_loss_pkg;

  localparam int CAUSES = 19;

  localparam logic [4:0] CAUSE_BEAT = 5'd0;
  localparam logic [4:0] CAUSE_FIRST = 5'd1;     // first bank beat of a piece only fills the held beat
  localparam logic [4:0] CAUSE_REFUSAL = 5'd2;   // bank went to another lane
  localparam logic [4:0] CAUSE_INGRESS = 5'd3;   // bank went to the ingress write
  localparam logic [4:0] CAUSE_LINK = 5'd4;      // next block not yet looked up
  localparam logic [4:0] CAUSE_STOP = 5'd5;      // output or staging buffer holds the lane
  localparam logic [4:0] CAUSE_CREDIT = 5'd6;
  localparam logic [4:0] CAUSE_RETIRE = 5'd7;    // retire table full
  localparam logic [4:0] CAUSE_DESC = 5'd8;      // running range waits for a descriptor
  localparam logic [4:0] CAUSE_EMPTY = 5'd9;     // no grant for the lane in the array or at its port
  localparam logic [4:0] CAUSE_MISS = 5'd10;     // head bearer not in the bearer table
  localparam logic [4:0] CAUSE_LOAD = 5'd11;     // head bearer entry loading or walking
  localparam logic [4:0] CAUSE_ORDER = 5'd12;    // an older reservation of the bearer is unserved
  localparam logic [4:0] CAUSE_BUSY = 5'd13;     // segmenter serves another lane or a flush
  localparam logic [4:0] CAUSE_START = 5'd14;    // head refresh and range start
  localparam logic [4:0] CAUSE_OTHER = 5'd15;
  localparam logic [4:0] CAUSE_GRANT = 5'd16;    // grant taken at the port, not yet reserved into the lane
  localparam logic [4:0] CAUSE_QUEUE = 5'd17;    // reservation in the grant queue, not yet at its head
  localparam logic [4:0] CAUSE_PORT = 5'd18;     // a grant is offered at the port, not yet taken

  localparam string CAUSE_NAME [CAUSES] = '{
    "beat", "first", "bank", "ingress", "link", "stop", "credit", "retire",
    "desc", "empty", "miss", "load", "order", "busy", "start", "other",
    "grant", "queue", "port"
  };

endpackage
