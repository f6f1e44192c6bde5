// Bad input for scripts/check_clock_gating.tcl: one flop of four behind a gate
module clock_gating_sparse (input clk, input enable, input [3:0] d, output [3:0] q);
  wire gated_clk;
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R flop_0 (.CLK(gated_clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R flop_1 (.CLK(clk), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R flop_2 (.CLK(clk), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R flop_3 (.CLK(clk), .D(d[3]), .QN(q[3]));
endmodule
