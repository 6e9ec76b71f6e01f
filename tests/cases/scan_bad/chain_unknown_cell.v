module chain_unknown_cell (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire q_0_0;
  SDFHx1_ASAP7_75t_R flop_0_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(q_0_0));
  SDFHx9_ASAP7_75t_R flop_0_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q_0_0), .QN(scan_out[0]));
endmodule
