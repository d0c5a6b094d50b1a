VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 10000 ) ( 6500 10000 ) ( 6500 5000 ) ( 13000 5000 ) ( 13000 0 ) ;
ROW ROW_1 tiny_site 270 540 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 50 ;
    - u_input.data_reg\[0\] DFF_TINY + PLACED ( 600 540 ) N ;
    - u_input/g_lane\[0\].sum_0 BUF_TINY + PLACED ( 1680 540 ) N ;
    - u_sequencer.data_reg\[1\] DFF_TINY + PLACED ( 600 810 ) FS ;
    - u_sequencer/g_lane\[0\].sum_1 BUF_TINY + PLACED ( 1680 810 ) FS ;
    - u_buffers_a.data_reg\[2\] DFF_TINY + PLACED ( 600 1080 ) N ;
    - u_buffers_a/g_lane\[0\].sum_2 BUF_TINY + PLACED ( 1680 1080 ) N ;
    - u_buffers_b.data_reg\[3\] DFF_TINY + PLACED ( 600 1350 ) FS ;
    - u_buffers_b/g_lane\[0\].sum_3 BUF_TINY + PLACED ( 1680 1350 ) FS ;
    - u_interpolator_a.data_reg\[4\] DFF_TINY + PLACED ( 600 1620 ) N ;
    - u_interpolator_a/g_lane\[0\].sum_4 BUF_TINY + PLACED ( 1680 1620 ) N ;
    - u_interpolator_b.data_reg\[5\] DFF_TINY + PLACED ( 600 1890 ) FS ;
    - u_interpolator_b/g_lane\[0\].sum_5 BUF_TINY + PLACED ( 1680 1890 ) FS ;
    - u_nco_a.data_reg\[6\] DFF_TINY + PLACED ( 600 2160 ) N ;
    - u_nco_a/g_lane\[0\].sum_6 BUF_TINY + PLACED ( 1680 2160 ) N ;
    - u_nco_b.data_reg\[7\] DFF_TINY + PLACED ( 600 2430 ) FS ;
    - u_nco_b/g_lane\[0\].sum_7 BUF_TINY + PLACED ( 1680 2430 ) FS ;
    - u_mixer_a.data_reg\[8\] DFF_TINY + PLACED ( 600 2700 ) N ;
    - u_mixer_a/g_lane\[0\].sum_8 BUF_TINY + PLACED ( 1680 2700 ) N ;
    - u_mixer_b.data_reg\[9\] DFF_TINY + PLACED ( 600 2970 ) FS ;
    - u_mixer_b/g_lane\[0\].sum_9 BUF_TINY + PLACED ( 1680 2970 ) FS ;
    - u_clipper.data_reg\[10\] DFF_TINY + PLACED ( 600 3240 ) N ;
    - u_clipper/g_lane\[0\].sum_10 BUF_TINY + PLACED ( 1680 3240 ) N ;
    - u_separator_a.data_reg\[11\] DFF_TINY + PLACED ( 600 3510 ) FS ;
    - u_separator_a/g_lane\[0\].sum_11 BUF_TINY + PLACED ( 1680 3510 ) FS ;
    - u_separator_b.data_reg\[12\] DFF_TINY + PLACED ( 600 3780 ) N ;
    - u_separator_b/g_lane\[0\].sum_12 BUF_TINY + PLACED ( 1680 3780 ) N ;
    - u_subtractor_a.data_reg\[13\] DFF_TINY + PLACED ( 600 4050 ) FS ;
    - u_subtractor_a/g_lane\[0\].sum_13 BUF_TINY + PLACED ( 1680 4050 ) FS ;
    - u_subtractor_b.data_reg\[14\] DFF_TINY + PLACED ( 600 4320 ) N ;
    - u_subtractor_b/g_lane\[0\].sum_14 BUF_TINY + PLACED ( 1680 4320 ) N ;
    - u_output.data_reg\[15\] DFF_TINY + PLACED ( 2800 540 ) N ;
    - u_output/g_lane\[0\].sum_15 BUF_TINY + PLACED ( 3880 540 ) N ;
    - u_registers.data_reg\[16\] DFF_TINY + PLACED ( 2800 810 ) FS ;
    - u_registers/g_lane\[0\].sum_16 BUF_TINY + PLACED ( 3880 810 ) FS ;
    - spare_1_nand2_0 BUF_TINY + PLACED ( 4000 2160 ) N ;
    - spare_1_inv_0 BUF_TINY + PLACED ( 4540 2160 ) N ;
    - spare_1_flop_0 DFF_TINY + PLACED ( 5080 2160 ) N ;
    - spare_2_nand2_0 BUF_TINY + PLACED ( 10500 2000 ) N ;
    - spare_2_tiehi BUF_TINY + PLACED ( 11040 2000 ) N ;
    - spare_gate_0 BUF_TINY + PLACED ( 4000 4320 ) N ;
    - spare_link_0 BUF_TINY + PLACED ( 4540 4320 ) N ;
    - revision_tie_0 BUF_TINY + PLACED ( 11000 4000 ) N ;
    - revision_spare_tie_0 BUF_TINY + PLACED ( 11540 4000 ) N ;
    - clkbuf_leaf_0_clk BUF_TINY + PLACED ( 4000 3240 ) N ;
    - hold12 BUF_TINY + PLACED ( 4540 3240 ) N ;
    - _0815_ BUF_TINY + PLACED ( 5080 3240 ) N ;
    - FILLER_0_1 FILL_TINY + SOURCE DIST + PLACED ( 5620 3240 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAP_TINY + SOURCE DIST + FIXED ( 270 540 ) N ;
    - u_separator_a.g_context\[0\].u_history.u_macro tiny_ram + FIXED ( 7000 1000 ) FN ;
    - u_interpolator_a.g_path\[0\].u_state.u_macro tiny_ram + FIXED ( 2500 6500 ) N ;
END COMPONENTS
PINS 19 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -4000 ) ( 800 4000 )
        + FIXED ( 3000 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5100 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4500 ) N ;
    - s_axis_tdata[1] + NET s_axis_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4600 ) N ;
    - s_axis_tdata[2] + NET s_axis_tdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4700 ) N ;
    - s_axis_tdata[3] + NET s_axis_tdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4800 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 6458 5500 ) N ;
    - m_axis_tdata[1] + NET m_axis_tdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 6458 5700 ) N ;
    - m_axis_tdata[2] + NET m_axis_tdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 6458 5900 ) N ;
    - m_axis_tdata[3] + NET m_axis_tdata[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 6458 6100 ) N ;
    - m_axis_tdata[4] + NET m_axis_tdata[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 7000 4958 ) N ;
    - m_axis_tdata[5] + NET m_axis_tdata[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 7200 4958 ) N ;
    - m_axis_tdata[6] + NET m_axis_tdata[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 7400 4958 ) N ;
    - m_axis_tdata[7] + NET m_axis_tdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 7600 4958 ) N ;
    - paddr[0] + NET paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 500 42 ) N ;
    - paddr[1] + NET paddr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 700 42 ) N ;
    - paddr[2] + NET paddr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 900 42 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 1400 42 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
