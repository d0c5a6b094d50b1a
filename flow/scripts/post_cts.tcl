# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set ::env(PORT_PADDING_LAYOUT) 1
source $::env(PORT_PADDING_TCL)

# REPAIR
# Setup only: hold is padded once, after global routing, so that the estimates of two stages
# don't each pad the same path.
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
if {[info exists ::env(CTS_REPAIR_TCL)]} {
  source $::env(CTS_REPAIR_TCL)
}
# No SLVT cell is taken here either, for the reason given at placement
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing_helper -setup
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
check_placement -verbose

# The saved constraints keep the ports' and the SRAMs' own budgets for global routing, which pads
# hold itself, and for every later stage
set ::env(PORT_HOLD_PADDING) 0
set ::env(SRAM_HOLD_PADDING) 0
source $::env(PORT_PADDING_TCL)
