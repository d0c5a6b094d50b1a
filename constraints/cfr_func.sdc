source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 678.168 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The flow sets SCAN_EN_FREE, so that repair also sees the scan paths that shift mode times.
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Functional mode holds the scan enable low
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have one typical Liberty view for every corner, so they take twice the on-chip variation.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# CORE CLOCK PORTS
set core [at_mean_arrival clk]

set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tvalid}]
set_input_delay {*}$core -max 340 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 340 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tuser m_axis_tvalid}]
set_output_delay {*}$core -max 240 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs
set_input_delay {*}$core -max 240 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# APB CLOCK PORTS
set apb [at_mean_arrival pclk]

set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN PORTS
# Chain 15 holds the APB clock's registers, chains 0 to 14 the core clock's. Scan ports keep
# half the period of their clock, as every port does in shift mode.
set scan_core_inputs {}
set scan_core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_core_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 339.084 $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max 339.084 $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs

set_input_delay {*}$apb -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# CLOCK CROSSINGS
# The APB handshake passes two-flop synchronisers both ways, and the held address, data and
# response are read only once a synchroniser has seen the request or acknowledge. Each
# direction is bounded to one core period and has no hold check.
set_max_delay 678 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 678 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# RESETS
# Both resets are asynchronous at the pins and enter two-flop synchronisers. The bound keeps
# their wires within one core period; they have no hold check.
set_max_delay 678 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
