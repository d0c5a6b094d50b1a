VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 313092 0 ) ( 313092 120420 ) ( 156546 120420 ) ( 156546 240840 ) ( 0 240840 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 5745 BY 1 STEP 54 0 ;
ROW ROW_438 asap7sc7p5t 1080 239490 FS DO 2839 BY 1 STEP 54 0 ;
PINS 3 ;
- m_axis_tdata[40] + NET m_axis_tdata[40] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 120492 ) N ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M8 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 120012 ) N ;
- pclk + NET pclk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8100 42 ) N ;
END PINS
END DESIGN
