VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 6000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 500 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
- u_root BUFx4_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
- u_launch DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
- u_first DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
- u_second DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
- u_third DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
- u_delay_0 BUFx2_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
- u_delay_1 BUFx2_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
- u_delay_2 BUFx2_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
- u_delay_3 BUFx2_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
- u_delay_4 BUFx2_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
- u_delay_5 BUFx2_ASAP7_75t_R + PLACED ( 14000 2160 ) N ;
- u_delay_6 BUFx2_ASAP7_75t_R + PLACED ( 16000 2160 ) N ;
- u_delay_7 BUFx2_ASAP7_75t_R + PLACED ( 18000 2160 ) N ;
- u_capture DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1500 ) N ;
- pclk + NET pclk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2500 ) N ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 3500 ) N ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 3500 ) N ;
END PINS
NETS 17 ;
- clk ( PIN clk ) ( u_root A ) + USE CLOCK ;
- clk_root ( u_root Y ) ( u_launch CLK ) ( u_first CLK ) ( u_second CLK ) ( u_third CLK ) ( u_delay_0 A ) + USE CLOCK ;
- data_in ( PIN data_in ) ( u_launch D ) ;
- launch_qn ( u_launch QN ) ( u_first D ) ;
- first_qn ( u_first QN ) ( u_second D ) ;
- second_qn ( u_second QN ) ( u_third D ) ;
- third_qn ( u_third QN ) ( u_capture D ) ;
- data_out ( u_capture QN ) ( PIN data_out ) ;
- pclk ( PIN pclk ) + USE CLOCK ;
- clk_delay_0 ( u_delay_0 Y ) ( u_delay_1 A ) + USE CLOCK ;
- clk_delay_1 ( u_delay_1 Y ) ( u_delay_2 A ) + USE CLOCK ;
- clk_delay_2 ( u_delay_2 Y ) ( u_delay_3 A ) + USE CLOCK ;
- clk_delay_3 ( u_delay_3 Y ) ( u_delay_4 A ) + USE CLOCK ;
- clk_delay_4 ( u_delay_4 Y ) ( u_delay_5 A ) + USE CLOCK ;
- clk_delay_5 ( u_delay_5 Y ) ( u_delay_6 A ) + USE CLOCK ;
- clk_delay_6 ( u_delay_6 Y ) ( u_delay_7 A ) + USE CLOCK ;
- clk_late ( u_delay_7 Y ) ( u_capture CLK ) + USE CLOCK ;
END NETS
END DESIGN
