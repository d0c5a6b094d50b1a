create_clock -name clk -period 678.168 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_input_delay 340 -clock clk [get_ports data_in]
set_output_delay 240 -clock clk [get_ports data_out]
