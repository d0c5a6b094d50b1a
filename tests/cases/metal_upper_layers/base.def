VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 1 ;
    - via6_7_544_288_4_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 4 7  ;
END VIAS
COMPONENTS 3 ;
    - u_a BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_b BUFx2_ASAP7_75t_R + PLACED ( 15000 1080 ) N ;
    - u_c BUFx2_ASAP7_75t_R + PLACED ( 15000 15000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 544 + SHAPE STRIPE ( 1000 0 ) ( 1000 20000 )
      NEW M7 544 + SHAPE STRIPE ( 0 5000 ) ( 20000 5000 )
      NEW M6 0 + SHAPE STRIPE ( 1000 5000 ) via6_7_544_288_4_7_78_78
      NEW M2 72 + SHAPE FOLLOWPIN ( 0 1080 ) ( 20000 1080 ) ;
END SPECIALNETS
NETS 2 ;
    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1100 ) ( 15100 * )
      NEW M2 ( 1200 1100 ) VIA23 ;
    - n2 ( u_b Y ) ( u_c A ) + USE SIGNAL
      + ROUTED M5 ( 15100 1200 ) ( * 3000 )
      NEW M5 ( 15100 3000 ) VIA56
      NEW M6 ( 15100 3000 ) ( * 6000 )
      NEW M6 ( 15100 6000 ) VIA67
      NEW M7 ( 15100 6000 ) ( 15200 * ) ( * 14000 )
      NEW M5 ( 15100 14000 ) ( * 15100 )
      NEW M4 ( 15100 1200 ) VIA45 ;
END NETS
END DESIGN
