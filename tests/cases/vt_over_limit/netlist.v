module block (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1, n2, n3, n4;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L u5 (.A(n4), .Y(y));
  DFFHQNx1_ASAP7_75t_R u6 (.CLK(clk), .D(n4), .QN());
  DFFHQNx1_ASAP7_75t_R u7 (.CLK(clk), .D(n3), .QN());
  DFFHQNx1_ASAP7_75t_R u8 (.CLK(clk), .D(n2), .QN());
  DFFHQNx1_ASAP7_75t_R u9 (.CLK(clk), .D(n1), .QN());
  DFFHQNx1_ASAP7_75t_R u10 (.CLK(clk), .D(a), .QN());
endmodule
