# SETUP MARGIN
# The repair after global routing aims at the stage's own margin.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)

# REPAIR
# The tool's own settings of the repair, if it has any
if {[info exists ::env(GRT_REPAIR_TCL)]} {
  source $::env(GRT_REPAIR_TCL)
}
