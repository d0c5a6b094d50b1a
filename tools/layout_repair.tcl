# REPAIR AFTER THE CLOCK TREE AND AFTER GLOBAL ROUTING
# laypnr's repair_timing resizes every cell for slack and area before detailed routing, so paths
# that met lose slack that the earlier stages counted on. With -few_cells it changes the cells of
# failing paths alone, and each stage's slack stays an estimate of the routed one.
proc repair_timing_helper {args} {
  set options [list -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)]
  if {[info exists ::env(TNS_END_PERCENT)]} {
    lappend options -repair_tns $::env(TNS_END_PERCENT)
  }
  log_cmd repair_timing {*}$options -few_cells {*}$args -verbose
}
