VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
- u1 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- u2 INVx1_ASAP7_75t_L + PLACED ( 1134 1080 ) N ;
- u3 INVx1_ASAP7_75t_SL + PLACED ( 1188 1080 ) N ;
END COMPONENTS
END DESIGN
