// Two flops on clk and ring_clk joined through a lockup latch, which the extractor must accept.
module scan_lockup (clk, ring_clk, scan_en, scan_in, scan_out);
 input clk; input ring_clk; input scan_en; input [0:0] scan_in; output [0:0] scan_out;
 wire a, b, c, l;
 SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .QN(a), .D(1'b0), .SE(scan_en), .SI(scan_in[0]));
 DLLx1_ASAP7_75t_L lock (.CLK(clk), .D(a), .Q(l));
 SDFHx1_ASAP7_75t_L f2 (.CLK(ring_clk), .QN(b), .D(1'b0), .SE(scan_en), .SI(l));
 SDFHx1_ASAP7_75t_L f3 (.CLK(ring_clk), .QN(c), .D(b), .SE(scan_en), .SI(b));
 INVx1_ASAP7_75t_L out (.A(c), .Y(scan_out[0]));
endmodule
