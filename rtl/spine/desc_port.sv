// Descriptor list port: one access a cycle, registered beside the macro.
module desc_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        evict_req,
  input  logic [10:0] evict_addr,
  input  logic [38:0] evict_wdata,

  input  logic        ingress_req,
  input  logic [10:0] ingress_addr,
  input  logic [38:0] ingress_wdata,
  output logic        ingress_grant,

  input  logic        load_req,
  input  logic [10:0] load_addr,
  output logic        load_grant,

  input  logic        segment_req,
  input  logic [10:0] segment_addr,
  output logic        segment_grant,

  output logic [38:0] rdata
);

  // PRIORITY
  // Writes go first so that a read never sees a slot before its write.
  assign ingress_grant = ingress_req && !evict_req;
  assign load_grant = load_req && !evict_req && !ingress_req;
  assign segment_grant = segment_req && !evict_req && !ingress_req && !load_req;

  logic        ce_q;
  logic        we_q;
  logic [10:0] addr_q;
  logic [38:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= evict_req || ingress_req || load_req || segment_req;
      we_q <= evict_req || ingress_req;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_req) begin
      addr_q <= evict_addr;
      wdata_q <= evict_wdata;
    end else if (ingress_req) begin
      addr_q <= ingress_addr;
      wdata_q <= ingress_wdata;
    end else if (load_req) begin
      addr_q <= load_addr;
    end else if (segment_req) begin
      addr_q <= segment_addr;
    end
  end

  mem_descriptor u_descriptor (
    .clk   (clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (wdata_q),
    .rdata (rdata)
  );

endmodule
