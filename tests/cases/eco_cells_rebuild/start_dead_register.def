VERSION 5.8 ;
DESIGN top ;
COMPONENTS 10 ;
    - u_unit.sel$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_unit.other$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_unit.word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_unit.word\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_unit._20_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_unit._21_ AND2x2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold5 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_unit._22_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_unit._23_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_unit._24_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
NETS 10 ;
    - start_in ( PIN start_in ) ( u_unit.sel$_DFF_P_ D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_unit.sel$_DFF_P_ CLK ) ( u_unit.other$_DFF_P_ CLK ) ( u_unit.word\[0\]$_DFF_P_ CLK )
      ( u_unit.word\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - n1 ( u_unit.sel$_DFF_P_ QN ) ( u_unit.other$_DFF_P_ D ) ( u_unit._20_ A ) ( u_unit._21_ B ) ( u_unit._22_ A )
      ( u_unit._24_ A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 100 0 ) ;
    - n2 ( u_unit.other$_DFF_P_ QN ) ( u_unit.word\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n3 ( u_unit._20_ Y ) ( u_unit._21_ A ) + USE SIGNAL ;
    - n4 ( u_unit._21_ Y ) ( PIN aux ) + USE SIGNAL ;
    - n6 ( u_unit.word\[0\]$_DFF_P_ QN ) ( u_unit._23_ A ) + USE SIGNAL ;
    - result ( u_unit._23_ Y ) ( PIN result ) + USE SIGNAL ;
    - n7 ( u_unit._22_ Y ) ( hold5 A ) + USE SIGNAL ;
    - n8 ( u_unit._24_ Y ) ( u_unit.word\[1\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
