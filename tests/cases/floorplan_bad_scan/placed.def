VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 313092 0 ) ( 313092 120420 ) ( 156546 120420 ) ( 156546 240840 ) ( 0 240840 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 5745 BY 1 STEP 54 0 ;
ROW ROW_438 asap7sc7p5t 1080 239490 FS DO 2839 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_sequencer.state_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 60048 30240 ) N ;
- u_registers.u_sync_request.stage_first$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 40014 10260 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 120012 ) N ;
- pclk + NET pclk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8076 42 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9228 42 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10380 42 ) N ;
- scan_out[0] + NET chain_end + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 28812 42 ) N ;
END PINS
NETS 6 ;
- clk ( PIN clk ) ( u_sequencer.state_reg\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
- pclk ( PIN pclk ) ( u_registers.u_sync_request.stage_first$_DFF_P_ CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( u_sequencer.state_reg\[0\]$_DFF_P_ SE ) ( u_registers.u_sync_request.stage_first$_DFF_P_ SE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( u_sequencer.state_reg\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
- chain_middle ( u_sequencer.state_reg\[0\]$_DFF_P_ QN ) ( u_registers.u_sync_request.stage_first$_DFF_P_ SI ) + USE SIGNAL ;
- chain_end ( u_registers.u_sync_request.stage_first$_DFF_P_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
