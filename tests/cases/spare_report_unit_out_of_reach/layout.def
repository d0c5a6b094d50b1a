VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
COMPONENTS 80 ;
    - spare_1_nand2_0 NAND2xp5_ASAP7_75t_R + PLACED ( 15000 10800 ) FS ;
    - spare_1_nand2_1 NAND2xp5_ASAP7_75t_R + PLACED ( 15400 10800 ) FS ;
    - spare_1_nand2_2 NAND2xp5_ASAP7_75t_R + PLACED ( 15800 10800 ) FS ;
    - spare_1_nand2_3 NAND2xp5_ASAP7_75t_R + PLACED ( 16200 10800 ) FS ;
    - spare_1_nor2_0 NOR2xp33_ASAP7_75t_R + PLACED ( 16600 10800 ) FS ;
    - spare_1_nor2_1 NOR2xp33_ASAP7_75t_R + PLACED ( 17000 10800 ) FS ;
    - spare_1_nor2_2 NOR2xp33_ASAP7_75t_R + PLACED ( 17400 10800 ) FS ;
    - spare_1_nor2_3 NOR2xp33_ASAP7_75t_R + PLACED ( 17800 10800 ) FS ;
    - spare_1_inv_0 INVx1_ASAP7_75t_R + PLACED ( 15000 11070 ) N ;
    - spare_1_inv_1 INVx1_ASAP7_75t_R + PLACED ( 15400 11070 ) N ;
    - spare_1_inv_2 INVx1_ASAP7_75t_R + PLACED ( 15800 11070 ) N ;
    - spare_1_inv_3 INVx1_ASAP7_75t_R + PLACED ( 16200 11070 ) N ;
    - spare_1_xor2_0 XOR2xp5_ASAP7_75t_R + PLACED ( 16600 11070 ) N ;
    - spare_1_xor2_1 XOR2xp5_ASAP7_75t_R + PLACED ( 17000 11070 ) N ;
    - spare_1_xnor2_0 XNOR2xp5_ASAP7_75t_R + PLACED ( 17400 11070 ) N ;
    - spare_1_xnor2_1 XNOR2xp5_ASAP7_75t_R + PLACED ( 17800 11070 ) N ;
    - spare_1_aoi22_0 AOI22xp5_ASAP7_75t_R + PLACED ( 15000 11340 ) FS ;
    - spare_1_aoi22_1 AOI22xp5_ASAP7_75t_R + PLACED ( 15400 11340 ) FS ;
    - spare_1_mux2_0 AO22x1_ASAP7_75t_R + PLACED ( 15800 11340 ) FS ;
    - spare_1_mux2_1 AO22x1_ASAP7_75t_R + PLACED ( 16200 11340 ) FS ;
    - spare_1_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 16600 11340 ) FS ;
    - spare_1_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 17000 11340 ) FS ;
    - spare_1_delay_0 HB1xp67_ASAP7_75t_R + PLACED ( 17400 11340 ) FS ;
    - spare_1_delay_1 HB1xp67_ASAP7_75t_R + PLACED ( 17800 11340 ) FS ;
    - spare_1_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 15000 11610 ) N ;
    - spare_1_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 16500 11610 ) N ;
    - spare_1_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 18000 11610 ) N ;
    - spare_1_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 19500 11610 ) N ;
    - spare_1_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 15000 11880 ) FS ;
    - spare_1_tielo TIELOx1_ASAP7_75t_R + PLACED ( 15400 11880 ) FS ;
    - spare_2_nand2_0 NAND2xp5_ASAP7_75t_R + PLACED ( 35000 10800 ) FS ;
    - spare_2_nand2_1 NAND2xp5_ASAP7_75t_R + PLACED ( 35400 10800 ) FS ;
    - spare_2_nand2_2 NAND2xp5_ASAP7_75t_R + PLACED ( 35800 10800 ) FS ;
    - spare_2_nand2_3 NAND2xp5_ASAP7_75t_R + PLACED ( 36200 10800 ) FS ;
    - spare_2_nor2_0 NOR2xp33_ASAP7_75t_R + PLACED ( 36600 10800 ) FS ;
    - spare_2_nor2_1 NOR2xp33_ASAP7_75t_R + PLACED ( 37000 10800 ) FS ;
    - spare_2_nor2_2 NOR2xp33_ASAP7_75t_R + PLACED ( 37400 10800 ) FS ;
    - spare_2_nor2_3 NOR2xp33_ASAP7_75t_R + PLACED ( 37800 10800 ) FS ;
    - spare_2_inv_0 INVx1_ASAP7_75t_R + PLACED ( 35000 11070 ) N ;
    - spare_2_inv_1 INVx1_ASAP7_75t_R + PLACED ( 35400 11070 ) N ;
    - spare_2_inv_2 INVx1_ASAP7_75t_R + PLACED ( 35800 11070 ) N ;
    - spare_2_inv_3 INVx1_ASAP7_75t_R + PLACED ( 36200 11070 ) N ;
    - spare_2_xor2_0 XOR2xp5_ASAP7_75t_R + PLACED ( 36600 11070 ) N ;
    - spare_2_xor2_1 XOR2xp5_ASAP7_75t_R + PLACED ( 37000 11070 ) N ;
    - spare_2_xnor2_0 XNOR2xp5_ASAP7_75t_R + PLACED ( 37400 11070 ) N ;
    - spare_2_xnor2_1 XNOR2xp5_ASAP7_75t_R + PLACED ( 37800 11070 ) N ;
    - spare_2_aoi22_0 AOI22xp5_ASAP7_75t_R + PLACED ( 35000 11340 ) FS ;
    - spare_2_aoi22_1 AOI22xp5_ASAP7_75t_R + PLACED ( 35400 11340 ) FS ;
    - spare_2_mux2_0 AO22x1_ASAP7_75t_R + PLACED ( 35800 11340 ) FS ;
    - spare_2_mux2_1 AO22x1_ASAP7_75t_R + PLACED ( 36200 11340 ) FS ;
    - spare_2_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 36600 11340 ) FS ;
    - spare_2_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 37000 11340 ) FS ;
    - spare_2_delay_0 HB1xp67_ASAP7_75t_R + PLACED ( 37400 11340 ) FS ;
    - spare_2_delay_1 HB1xp67_ASAP7_75t_R + PLACED ( 37800 11340 ) FS ;
    - spare_2_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 35000 11610 ) N ;
    - spare_2_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 36500 11610 ) N ;
    - spare_2_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 38000 11610 ) N ;
    - spare_2_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 39500 11610 ) N ;
    - spare_2_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 35000 11880 ) FS ;
    - spare_2_tielo TIELOx1_ASAP7_75t_R + PLACED ( 35400 11880 ) FS ;
    - spare_gate_0 ICGx1_ASAP7_75t_R + PLACED ( 26000 11610 ) N ;
    - spare_link_0 BUFx2_ASAP7_75t_R + PLACED ( 30000 11610 ) N ;
    - revision_tie_0 TIEHIx1_ASAP7_75t_R + PLACED ( 27000 20000 ) N ;
    - revision_spare_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 27400 20000 ) N ;
    - u_alpha._10_ AND2x2_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - u_alpha._11_ NAND2xp5_ASAP7_75t_R + PLACED ( 25000 20000 ) N ;
    - u_alpha.state_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 12000 14000 ) N ;
    - u_alpha.state_reg\[1\] SDFHx1_ASAP7_75t_R
      + PLACED ( 22000 8000 ) N ;
    - u_alpha.u_gate.u_cell ICGx1_ASAP7_75t_R + PLACED ( 8000 20000 ) N ;
    - u_beta.count_reg SDFHx1_ASAP7_75t_R + PLACED ( 42000 14000 ) N ;
    - u_beta.flag_reg SDFHx1_ASAP7_75t_R + PLACED ( 30000 8000 ) N ;
    - u_beta._20_ AND2x2_ASAP7_75t_R + PLACED ( 55000 20000 ) N ;
    - u_beta._21_ INVx1_ASAP7_75t_R + PLACED ( 45000 25000 ) N ;
    - clkbuf_leaf_0_clk BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 28000 12000 ) N ;
    - u_gamma._30_ AND2x2_ASAP7_75t_R + PLACED ( 62000 12000 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 59000 5000 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 75000 35000 ) N ;
    - FILLER_0_2 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 1000 38000 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 78000 38000 ) N ;
    - ram0 fakeram_tiny + FIXED ( 65000 25000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 5 ;
    - spare_1_low ( spare_1_tielo L ) ( spare_1_nand2_0 A ) ( spare_1_nand2_0 B ) ( spare_1_inv_0 A )
      + ROUTED M2 ( 15600 11880 ) ( 15600 10900 ) VIA23_1_3_36_36
      NEW M3 ( 15600 10900 ) ( 15100 * ) VIA45_1_2_58_58
      NEW M5 ( 15100 10900 ) ( * 11100 ) ;
    - spare_1_high ( spare_1_tiehi H ) ( spare_1_nor2_0 A ) + USE SIGNAL
      + ROUTED M2 ( 15200 11880 ) ( 16700 * ) ;
    - spare_2_low ( spare_2_tielo L ) ( spare_2_nand2_0 A ) + USE SIGNAL
      + ROUTED M4 ( 35600 11880 ) ( 35100 * ) VIA34_1_2_58_52 ;
    - spare_2_high ( spare_2_tiehi H ) ( spare_2_nor2_0 A ) + USE SIGNAL ;
    - revision_net_0 ( revision_tie_0 H ) + USE SIGNAL ;
END NETS
END DESIGN
