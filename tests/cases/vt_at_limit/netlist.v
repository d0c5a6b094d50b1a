module lane (a, y);
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R u_second (.A(n1), .Y(y));
endmodule

module block (clk, a, y);
  input clk;
  input [1:0] a;
  output [1:0] y;
  wire [31:0] read_data;
  lane \g_lane[0].u_lane  (.a(a[0]), .y(y[0]));
  lane \g_lane[1].u_lane  (.a(a[1]), .y(y[1]));
  DFFHQNx1_ASAP7_75t_L u_flop_0 (.CLK(clk), .D(a[0]), .QN());
  DFFHQNx1_ASAP7_75t_L u_flop_1 (.CLK(clk), .D(a[1]), .QN());
  TIELOx1_ASAP7_75t_R u_tie (.L());
  INVx1_ASAP7_75t_R u_spare (.A(1'b0), .Y());
  fakeram7_256x32 u_macro (.clk(clk), .ce_in(1'b0), .we_in(1'b0), .addr_in(8'h00), .wd_in(32'h0), .rd_out(read_data));
  TAPCELL_ASAP7_75t_R tap_0 ();
  FILLERxp5_ASAP7_75t_R fill_0 ();
  DECAPx4_ASAP7_75t_R decap_0 ();
  DECAPx4_ASAP7_75t_SL decap_1 ();
endmodule
