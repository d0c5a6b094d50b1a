# HOLD PADDING AHEAD
# The stream and core scan inputs have a zero minimum delay against the tree's arrival, and the
# SRAM inputs a hold time. Hold repair meets both with delay cells after global routing, so the
# stages before it time these paths with the padding to come added to their budgets.
source /opt/signoff/sdc.tcl
set padding $::env(PORT_HOLD_PADDING)
set core [at_mean_arrival clk]
set_input_delay {*}$core -max [expr {340 + $padding}] [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tvalid}]
for {set chain 0} {$chain < 15} {incr chain} {
  set_input_delay {*}$core -max [expr {339.084 + $padding}] [get_ports "scan_in\[$chain\]"]
}

# The ready input passes logic that synthesis would reshape for padding that the logic's own
# delay partly covers, so only the layout stages add it there.
if {[info exists ::env(PORT_PADDING_LAYOUT)]} {
  set_input_delay {*}$core -max [expr {240 + $padding}] [get_ports m_axis_tready]
}

# SRAM INPUTS
# An uncertainty on a clock pin replaces the clock's own, so it holds the constraints' 20 ps,
# synthesis's margin where synthesis reads it, and the padding.
set base [expr {20 + ([info exists ::env(SYNTH_SETUP_MARGIN)] ? $::env(SYNTH_SETUP_MARGIN) : 0)}]
# Synthesis keeps the units' modules, so the pins are found at any level of the hierarchy.
set_clock_uncertainty -setup [expr {$base + $::env(SRAM_HOLD_PADDING)}] [get_pins -hierarchical {*u_macro/clk}]

# CLOCK GATES
# Until the tree is built, a gate's enable is timed against an ideal clock at the gate where the
# placer left it. The tree builder then moves the gate towards its registers and sizes it up, so
# its enable net grows by up to 90 um, and its clock pin sees the clock up to 145 ps before the
# registers that launch the enable do. The stages before the tree time the enables to the period
# less this cost. An uncertainty on the gate's clock pin would reach its registers too.
if {![info exists ::clock_tree_built]} {
  set period [get_property [get_clocks clk] period]
  set_max_delay [expr {$period - $::env(GATE_ENABLE_PADDING)}] -to [get_pins -hierarchical {*u_cell/ENA}]
}
