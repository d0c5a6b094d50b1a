module cfr (clk, rst_n, s_axis_tdata, s_axis_tuser, s_axis_tvalid, s_axis_tready, m_axis_tdata, m_axis_tuser,
    m_axis_tvalid, m_axis_tready, pclk, presetn, paddr, psel, penable, pwrite,
    pwdata, prdata, pready, pslverr, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input [63:0] s_axis_tdata;
  input s_axis_tuser;
  input s_axis_tvalid;
  output s_axis_tready;
  output [63:0] m_axis_tdata;
  output m_axis_tuser;
  output m_axis_tvalid;
  input m_axis_tready;
  input pclk;
  input presetn;
  input [11:0] paddr;
  input psel;
  input penable;
  input pwrite;
  input [31:0] pwdata;
  output [31:0] prdata;
  output pready;
  output pslverr;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire clk_buffered;
  wire clk_gated;
  wire gate_enable;
  wire scan_in_9_buffered;
  wire scan_chain_0_0, scan_chain_1_0, scan_chain_1_1, scan_chain_3_0, scan_chain_4_0, scan_chain_4_1;
  wire scan_chain_5_0, scan_chain_6_0, scan_chain_7_0, scan_chain_7_1, scan_chain_9_0, scan_chain_10_0;
  wire scan_chain_10_1, scan_chain_12_0, scan_chain_13_0, scan_chain_13_1, scan_chain_15_0;

  BUFx2_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(clk_buffered));
  TIELOx1_ASAP7_75t_R u_gate_tie (.L(gate_enable));
  ICGx1_ASAP7_75t_R u_clock_gate (.CLK(clk), .ENA(gate_enable), .SE(scan_en), .GCLK(clk_gated));
  BUFx2_ASAP7_75t_L u_scan_in_buffer_9 (.A(scan_in[9]), .Y(scan_in_9_buffered));
  BUFx2_ASAP7_75t_SL u_scan_out_buffer_5 (.A(scan_chain_5_0), .Y(scan_out[5]));

  SDFHx1_ASAP7_75t_R \u_input.beat[0]$_DFF_P_  (.CLK(clk), .D(s_axis_tdata[0]), .QN(scan_chain_0_0), .SE(scan_en), .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_R \u_input.beat[1]$_DFF_P_  (.CLK(clk), .D(scan_chain_0_0), .QN(scan_out[0]), .SE(scan_en), .SI(scan_chain_0_0));

  SDFHx1_ASAP7_75t_R u_chain_1_0 (.CLK(clk), .D(s_axis_tdata[1]), .QN(scan_chain_1_0), .SE(scan_en), .SI(scan_in[1]));
  SDFHx1_ASAP7_75t_R u_chain_1_1 (.CLK(clk), .D(s_axis_tdata[2]), .QN(scan_chain_1_1), .SE(scan_en), .SI(scan_chain_1_0));
  SDFHx1_ASAP7_75t_R u_chain_1_2 (.CLK(clk_buffered), .D(s_axis_tdata[3]), .QN(scan_out[1]), .SE(scan_en), .SI(scan_chain_1_1));

  SDFHx2_ASAP7_75t_L u_chain_2_0 (.CLK(clk), .D(s_axis_tdata[4]), .QN(scan_out[2]), .SE(scan_en), .SI(scan_in[2]));

  SDFHx1_ASAP7_75t_R u_chain_3_0 (.CLK(clk_gated), .D(s_axis_tdata[5]), .QN(scan_chain_3_0), .SE(scan_en), .SI(scan_in[3]));
  SDFHx1_ASAP7_75t_R u_chain_3_1 (.CLK(clk_gated), .D(s_axis_tdata[6]), .QN(scan_out[3]), .SE(scan_en), .SI(scan_chain_3_0));

  SDFHx1_ASAP7_75t_SL u_chain_4_0 (.CLK(clk), .D(s_axis_tdata[7]), .QN(scan_chain_4_0), .SE(scan_en), .SI(scan_in[4]));
  SDFHx1_ASAP7_75t_SL u_chain_4_1 (.CLK(clk), .D(s_axis_tdata[8]), .QN(scan_chain_4_1), .SE(scan_en), .SI(scan_chain_4_0));
  SDFHx1_ASAP7_75t_SL u_chain_4_2 (.CLK(clk), .D(s_axis_tdata[9]), .QN(scan_out[4]), .SE(scan_en), .SI(scan_chain_4_1));

  SDFHx1_ASAP7_75t_R u_chain_5_0 (.CLK(clk), .D(s_axis_tdata[10]), .QN(scan_chain_5_0), .SE(scan_en), .SI(scan_in[5]));

  SDFHx1_ASAP7_75t_R u_chain_6_0 (.CLK(clk), .D(s_axis_tdata[11]), .QN(scan_chain_6_0), .SE(scan_en), .SI(scan_in[6]));
  SDFHx1_ASAP7_75t_R u_chain_6_1 (.CLK(clk), .D(s_axis_tdata[12]), .QN(scan_out[6]), .SE(scan_en), .SI(scan_chain_6_0));

  SDFHx1_ASAP7_75t_R u_chain_7_0 (.CLK(clk), .D(s_axis_tdata[13]), .QN(scan_chain_7_0), .SE(scan_en), .SI(scan_in[7]));
  SDFHx1_ASAP7_75t_R u_chain_7_1 (.CLK(clk), .D(s_axis_tdata[14]), .QN(scan_chain_7_1), .SE(scan_en), .SI(scan_chain_7_0));
  SDFHx1_ASAP7_75t_R u_chain_7_2 (.CLK(clk), .D(s_axis_tdata[15]), .QN(scan_out[7]), .SE(scan_en), .SI(scan_chain_7_1));

  SDFHx1_ASAP7_75t_R u_chain_8_0 (.CLK(clk), .D(s_axis_tdata[16]), .QN(scan_out[8]), .SE(scan_en), .SI(scan_in[8]));

  SDFHx1_ASAP7_75t_R u_chain_9_0 (.CLK(clk), .D(s_axis_tdata[17]), .QN(scan_chain_9_0), .SE(scan_en), .SI(scan_in_9_buffered));
  SDFHx1_ASAP7_75t_R u_chain_9_1 (.CLK(clk), .D(s_axis_tdata[18]), .QN(scan_out[9]), .SE(scan_en), .SI(scan_chain_9_0));

  SDFHx1_ASAP7_75t_R u_chain_10_0 (.CLK(clk), .D(s_axis_tdata[19]), .QN(scan_chain_10_0), .SE(scan_en), .SI(scan_in[10]));
  SDFHx1_ASAP7_75t_R u_chain_10_1 (.CLK(clk), .D(s_axis_tdata[20]), .QN(scan_chain_10_1), .SE(scan_en), .SI(scan_chain_10_0));
  SDFHx1_ASAP7_75t_R u_chain_10_2 (.CLK(clk), .D(s_axis_tdata[21]), .QN(scan_out[10]), .SE(scan_en), .SI(scan_chain_10_1));

  SDFHx1_ASAP7_75t_R u_chain_11_0 (.CLK(clk), .D(s_axis_tdata[22]), .QN(scan_out[11]), .SE(scan_en), .SI(scan_in[11]));

  SDFHx1_ASAP7_75t_R u_chain_12_0 (.CLK(clk), .D(s_axis_tdata[23]), .QN(scan_chain_12_0), .SE(scan_en), .SI(scan_in[12]));
  SDFHx1_ASAP7_75t_R u_chain_12_1 (.CLK(clk), .D(s_axis_tdata[24]), .QN(scan_out[12]), .SE(scan_en), .SI(scan_chain_12_0));

  SDFHx1_ASAP7_75t_R u_chain_13_0 (.CLK(clk), .D(s_axis_tdata[25]), .QN(scan_chain_13_0), .SE(scan_en), .SI(scan_in[13]));
  SDFHx1_ASAP7_75t_R u_chain_13_1 (.CLK(clk), .D(s_axis_tdata[26]), .QN(scan_chain_13_1), .SE(scan_en), .SI(scan_chain_13_0));
  SDFHx1_ASAP7_75t_R u_chain_13_2 (.CLK(clk), .D(s_axis_tdata[27]), .QN(scan_out[13]), .SE(scan_en), .SI(scan_chain_13_1));

  SDFHx1_ASAP7_75t_R u_chain_14_0 (.CLK(clk), .D(s_axis_tdata[28]), .QN(scan_out[14]), .SE(scan_en), .SI(scan_in[14]));

  SDFHx1_ASAP7_75t_R u_chain_15_0 (.CLK(pclk), .D(pwdata[0]), .QN(scan_chain_15_0), .SE(scan_en), .SI(scan_in[15]));
  SDFHx1_ASAP7_75t_R u_chain_15_1 (.CLK(pclk), .D(pwdata[1]), .QN(scan_out[15]), .SE(scan_en), .SI(scan_chain_15_0));
endmodule
