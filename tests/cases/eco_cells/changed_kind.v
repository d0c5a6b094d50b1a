module top(clk, start_in, result);
  input clk;
  input start_in;
  output result;
  DFFHQNx1_ASAP7_75t_R \u_unit.old_a[0]$_DFF_P_  (
    .QN(_1_),
    .CLK(clk),
    .D(start_in)
  );
  DFFHQNx1_ASAP7_75t_R \u_unit.old_b$_DFF_P_  (
    .QN(_2_),
    .CLK(clk),
    .D(_1_)
  );
  DFFHQNx1_ASAP7_75t_R \u_unit.kept$_DFF_P_  (
    .QN(_7_),
    .CLK(clk),
    .D(_2_)
  );
  NAND2xp5_ASAP7_75t_R _10_ (
    .A(_1_),
    .B(_2_),
    .Y(_3_)
  );
  INVx1_ASAP7_75t_R _11_ (
    .A(_3_),
    .Y(_4_)
  );
  DFFHQNx1_ASAP7_75t_R \u_unit.stats_new$_DFF_P_  (
    .QN(_5_),
    .CLK(clk),
    .D(_4_)
  );
  INVx1_ASAP7_75t_R _12_ (
    .A(_5_),
    .Y(result)
  );
endmodule
