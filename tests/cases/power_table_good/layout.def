VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 20 ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1000 1080 ) N ;
    - clkbuf_leaf_0_clk BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2000 1080 ) N ;
    - clkbuf_leaf_1_clk BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3000 1080 ) N ;
    - u_separator_a.q_reg SDFHx1_ASAP7_75t_R + PLACED ( 1000 1350 ) FS ;
    - u_separator_a.q2_reg SDFHx1_ASAP7_75t_R + PLACED ( 3000 1350 ) FS ;
    - u_separator_b.q_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 5000 1350 ) FS ;
    - u_separator_b.shadow_reg SDFHx1_ASAP7_75t_R + PLACED ( 7000 1350 ) FS ;
    - u_registers.data_reg SDFHx1_ASAP7_75t_R + PLACED ( 9000 1350 ) FS ;
    - u_registers.u_clock_gate.u_cell ICGx1_ASAP7_75t_R
      + PLACED ( 11000 1350 ) FS ;
    - u_separator_a._1_ INVx1_ASAP7_75t_R + PLACED ( 1000 1620 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2000 1620 ) N ;
    - rebuffer2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3000 1620 ) N ;
    - u_separator_b._2_ AND2x2_ASAP7_75t_R + PLACED ( 4000 1620 ) N ;
    - input1 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5000 1620 ) N ;
    - output2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6000 1620 ) N ;
    - u_buffers_a.u_ram fakeram7_64x256 + FIXED ( 10000 10000 ) N ;
    - _3_ BUFx2_ASAP7_75t_R + PLACED ( 7000 1620 ) N ;
    - _4_ BUFx2_ASAP7_75t_R + PLACED ( 8000 1620 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 9000 1620 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 100 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 5000 ) E ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 6000 ) E ;
    - mode + NET mode + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 7000 ) E ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 20000 5000 ) W ;
    - out2 + NET out2 + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 20000 6000 ) W ;
    - status + NET status + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 20000 7000 ) W ;
END PINS
NETS 21 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M4 ( 0 5000 ) ( 1000 * ) ;
    - clk_0 ( clkbuf_0_clk Y ) ( clkbuf_leaf_0_clk A ) ( clkbuf_leaf_1_clk A )
      ( u_registers.u_clock_gate.u_cell CLK ) ( u_separator_b.shadow_reg CLK ) + USE CLOCK
      + ROUTED M2 ( 1000 1200 ) ( 3000 * )
      NEW M3 ( 3000 1200 ) ( * 1400 ) ;
    - clk_leaf_0 ( clkbuf_leaf_0_clk Y ) ( u_separator_a.q_reg CLK ) ( u_separator_a.q2_reg CLK ) ( u_buffers_a.u_ram clk ) + USE CLOCK ;
    - clk_leaf_1 ( clkbuf_leaf_1_clk Y ) ( u_separator_b.q_reg\[0\] CLK ) + USE CLOCK ;
    - gclk ( u_registers.u_clock_gate.u_cell GCLK ) ( u_registers.data_reg CLK ) + USE CLOCK ;
    - enable ( u_separator_b.shadow_reg QN ) ( u_registers.u_clock_gate.u_cell ENA ) + USE SIGNAL ;
    - q_a ( u_separator_a.q_reg QN ) ( u_separator_a._1_ A ) ( u_separator_a.q2_reg D ) + USE SIGNAL ;
    - q2_a ( u_separator_a.q2_reg QN ) + USE SIGNAL ;
    - inv_a ( u_separator_a._1_ Y ) ( hold1 A ) ( u_buffers_a.u_ram ce_in ) + USE SIGNAL ;
    - hold_a ( hold1 Y ) ( u_separator_a.q_reg D ) + USE SIGNAL ;
    - in_b ( PIN in_b ) ( input1 A ) + USE SIGNAL ;
    - in_b_buffered ( input1 Y ) ( u_separator_b.q_reg\[0\] D ) ( u_separator_b.shadow_reg D ) + USE SIGNAL ;
    - q_b ( u_separator_b.q_reg\[0\] QN ) ( rebuffer2 A ) + USE SIGNAL ;
    - q_b_buffered ( rebuffer2 Y ) ( u_separator_b._2_ A ) + USE SIGNAL ;
    - q_r ( u_registers.data_reg QN ) ( u_separator_b._2_ B ) ( output2 A ) + USE SIGNAL ;
    - and_b ( u_separator_b._2_ Y ) ( u_registers.data_reg D ) + USE SIGNAL ;
    - out ( output2 Y ) ( PIN out ) + USE SIGNAL ;
    - rd ( u_buffers_a.u_ram rd_out ) ( _3_ A ) + USE SIGNAL ;
    - out2 ( _3_ Y ) ( PIN out2 ) + USE SIGNAL ;
    - mode ( PIN mode ) ( _4_ A ) + USE SIGNAL ;
    - status ( _4_ Y ) ( PIN status ) + USE SIGNAL ;
END NETS
END DESIGN
