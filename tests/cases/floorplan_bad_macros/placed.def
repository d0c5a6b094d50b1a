VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 313092 0 ) ( 313092 120420 ) ( 156546 120420 ) ( 156546 240840 ) ( 0 240840 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 5745 BY 1 STEP 54 0 ;
ROW ROW_438 asap7sc7p5t 1080 239490 FS DO 2839 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_interpolator_a.g_path\[0\].u_state.u_macro fakeram7_64x256 + FIXED ( 1080 192912 ) N ;
- u_buffers_a.g_path\[0\].g_set\[2\].u_x.u_macro fakeram7_256x32 + FIXED ( 137160 197712 ) FN ;
- u_buffers_a.g_path\[0\].g_set\[2\].u_y.u_macro fakeram7_256x32 + FIXED ( 107784 197712 ) N ;
END COMPONENTS
END DESIGN
