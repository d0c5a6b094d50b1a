# SETUP REPAIR
# Placement repairs setup up to its own margin, which the clock tree and routing spend later.
# The detailed placement of this step legalizes the changes.
set ::env(PORT_PADDING_LAYOUT) 1
source $::env(PORT_PADDING_TCL)
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(PLACE_SETUP_MARGIN)

# No SLVT cell is taken here. Placement times most paths pessimistically, so its repair mends
# many that the later stages would find met, and a cell that it makes SLVT keeps that threshold,
# since the Vt recovery after routing spares every path near the worst. The repairs after global
# routing and detailed routing take SLVT cells where paths still fail.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing_helper -setup
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE_CELLS)
