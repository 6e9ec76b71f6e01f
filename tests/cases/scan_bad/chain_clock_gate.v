module chain_clock_gate (clk, scan_en, hold, scan_in, scan_out);
  input clk;
  input scan_en;
  input hold;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire gated_0;
  wire q_0_0;
  wire gated_1;
  wire q_1_0;
  ICGx1_ASAP7_75t_L gate_0 (.CLK(clk), .ENA(hold), .SE(scan_en), .GCLK(gated_0));
  SDFHx1_ASAP7_75t_R flop_0_0 (.CLK(gated_0), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(q_0_0));
  SDFHx1_ASAP7_75t_SL flop_0_1 (.CLK(gated_0), .D(1'b0), .SE(scan_en), .SI(q_0_0), .QN(scan_out[0]));
  ICGx1_ASAP7_75t_L gate_1 (.CLK(clk), .ENA(hold), .SE(1'b0), .GCLK(gated_1));
  SDFHx1_ASAP7_75t_R flop_1_0 (.CLK(gated_1), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(q_1_0));
  SDFHx1_ASAP7_75t_SL flop_1_1 (.CLK(gated_1), .D(1'b0), .SE(scan_en), .SI(q_1_0), .QN(scan_out[1]));
endmodule
