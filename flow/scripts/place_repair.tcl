# SETUP REPAIR
# Placement repairs setup up to its own margin, which the clock tree and routing spend later.
# The detailed placement of this step legalizes the changes.
set ::env(PORT_PADDING_LAYOUT) 1
source $::env(PORT_PADDING_TCL)
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(PLACE_SETUP_MARGIN)
repair_timing_helper -setup
