VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u_a BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_b BUFx2_ASAP7_75t_R + PLACED ( 15000 1080 ) N ;
    - u_c BUFx2_ASAP7_75t_R + PLACED ( 15000 15000 ) N ;
END COMPONENTS
NETS 2 ;
    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1100 ) ( 15100 * )
      NEW M2 ( 1200 1100 ) VIA23 ;
    - n2 ( u_b Y ) ( u_c A ) + USE SIGNAL
      + ROUTED M5 ( 15100 1200 ) ( * 3000 )
      NEW M4 ( 15100 1200 ) VIA45 ;
END NETS
END DESIGN
