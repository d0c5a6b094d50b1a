VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_timing_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 6000 ) ;
COMPONENTS 8 ;
- u_launch DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
- u_spare_buffer BUFx2_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
- u_capture DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
- u_tie TIEHIx1_ASAP7_75t_R + PLACED ( 16000 1080 ) N ;
- u_tied_buffer BUFx2_ASAP7_75t_R + PLACED ( 18000 1080 ) N ;
- u_open_buffer BUFx2_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
- u_open_load BUFx2_ASAP7_75t_R + PLACED ( 22000 1080 ) N ;
- u_tied_load BUFx2_ASAP7_75t_R + PLACED ( 24000 1080 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1500 ) N ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 3500 ) N ;
- free_in + NET free_in + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 4500 ) N ;
END PINS
NETS 9 ;
- clk ( PIN clk ) ( u_launch CLK ) ( u_capture CLK ) + USE CLOCK ;
- data_in ( PIN data_in ) ( u_launch D ) ;
- launch_qn ( u_launch QN ) ( u_spare_buffer A ) ;
- spare_y ( u_spare_buffer Y ) ( u_capture D ) ;
- tie_h ( u_tie H ) ( u_tied_buffer A ) ;
- tied_y ( u_tied_buffer Y ) ( u_tied_load A ) ;
- free_in ( PIN free_in ) ( u_open_buffer A ) ;
- free_y ( u_open_buffer Y ) ( u_open_load A ) ;
- lone ( u_capture QN ) ;
END NETS
END DESIGN
