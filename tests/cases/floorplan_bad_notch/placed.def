VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 313092 0 ) ( 313092 120420 ) ( 156546 120420 ) ( 156546 240840 ) ( 0 240840 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 5745 BY 1 STEP 54 0 ;
ROW ROW_438 asap7sc7p5t 1080 239490 FS DO 2839 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_output.data_reg BUFx2_ASAP7_75t_R + PLACED ( 120000 60000 ) N ;
- u_output.stray_buffer BUFx2_ASAP7_75t_R + PLACED ( 200016 180090 ) N ;
END COMPONENTS
END DESIGN
