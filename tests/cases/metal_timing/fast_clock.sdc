create_clock -name clk -period 20 [get_ports clk]
set_input_delay 5 -clock clk [get_ports data_in]
