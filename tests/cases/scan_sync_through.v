// Chain 1 runs through both stages of a synchronizer from clk into ring_clk and ends on a plain ring_clk flop.
module scan_sync_through (clk, ring_clk, scan_en, scan_in, scan_out);
 input clk; input ring_clk; input scan_en; input [1:0] scan_in; output [1:0] scan_out;
 wire a, s1, s2, r;
 SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .QN(a), .D(1'b0), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L f4 (.CLK(ring_clk), .QN(s1), .D(a), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L f5 (.CLK(ring_clk), .QN(s2), .D(s1), .SE(scan_en), .SI(s1));
 SDFHx1_ASAP7_75t_L f6 (.CLK(ring_clk), .QN(r), .D(s2), .SE(scan_en), .SI(s2));
 BUFx2_ASAP7_75t_L o0 (.A(a), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L o1 (.A(r), .Y(scan_out[1]));
endmodule
