current_design cfr
create_clock -name clk -period 678.1680 [get_ports {clk}]
create_clock -name pclk -period 10000.0000 [get_ports {pclk}]
set_clock_uncertainty -setup 20.0000 clk
set_max_delay -ignore_clock_latency\
    -from [get_clocks {pclk}]\
    -to [get_clocks {clk}] 678.0000
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_core.port_reg$_DFF_P_/CLK}] [get_ports {s_axis_tdata[0]}]
set_input_delay 340.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core.port_reg$_DFF_P_/CLK}] [get_ports {s_axis_tdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_core.port_reg$_DFF_P_/CLK}] [get_ports {m_axis_tdata[0]}]
set_output_delay 240.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core.port_reg$_DFF_P_/CLK}] [get_ports {m_axis_tdata[0]}]
set_input_delay 5000.0000 -clock [get_clocks {pclk}] -add_delay -reference_pin [get_pins {u_apb.port_reg$_DFF_P_/CLK}] [get_ports {paddr[2]}]
set_load -pin_load 4.0000 [get_ports {m_axis_tdata[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} [get_ports {s_axis_tdata[0]}]
