// Bad input for scripts/check_slvt.tcl: three of four logic cells in SLVT
module slvt_heavy (input clk, input a, input b, output y);
  wire n1;
  wire n2;
  wire n3;
  NAND2x1_ASAP7_75t_SL gate_0 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL gate_1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL gate_2 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R flop_0 (.CLK(clk), .D(n3), .QN(y));
endmodule
