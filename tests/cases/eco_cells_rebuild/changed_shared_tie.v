module top(clk, start_in, result, aux);
  input clk;
  input start_in;
  output result;
  output aux;
  DFFHQNx1_ASAP7_75t_R \u_unit.sel$_DFF_P_  (
    .QN(_1_),
    .CLK(clk),
    .D(start_in)
  );
  DFFHQNx1_ASAP7_75t_R \u_unit.other$_DFF_P_  (
    .QN(_2_),
    .CLK(clk),
    .D(_1_)
  );
  TIEHIx1_ASAP7_75t_R \u_unit.revision_bit[0].u_tie.high.u_cell  (
    .H(_3_)
  );
  NAND2xp5_ASAP7_75t_R _10_ (
    .A(_1_),
    .B(_3_),
    .Y(_4_)
  );
  DFFHQNx1_ASAP7_75t_R \u_unit.word[0]$_DFF_P_  (
    .QN(_5_),
    .CLK(clk),
    .D(_4_)
  );
  DFFHQNx1_ASAP7_75t_R \u_unit.word[1]$_DFF_P_  (
    .QN(_6_),
    .CLK(clk),
    .D(_7_)
  );
  NAND2xp5_ASAP7_75t_R _11_ (
    .A(_2_),
    .B(_3_),
    .Y(_7_)
  );
  INVx1_ASAP7_75t_R _12_ (
    .A(_5_),
    .Y(result)
  );
  INVx1_ASAP7_75t_R _13_ (
    .A(_2_),
    .Y(aux)
  );
endmodule
