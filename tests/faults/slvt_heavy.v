// deliberate test bug: 4 of the 10 cells are SLVT, above the 32% limit
module slvt_heavy (input a, input b, input clk, output y);
  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;
  INVx1_ASAP7_75t_SL u_1 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_2 (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL u_3 (.A(n2), .Y(n3));
  INVx2_ASAP7_75t_SL u_4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u_5 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_R u_6 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_L u_7 (.A(n6), .Y(n7));
  BUFx2_ASAP7_75t_L u_8 (.A(n7), .Y(n8));
  INVx1_ASAP7_75t_R u_9 (.A(n8), .Y(n9));
  DFFHQNx1_ASAP7_75t_R u_10 (.CLK(clk), .D(n9), .QN(y));
endmodule
