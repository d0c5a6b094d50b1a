create_clock -name clk -period 678.168 [get_ports clk]
set_input_delay 100 -clock clk [get_ports data_in]
