# REPAIR AFTER GLOBAL ROUTING
# laypnr's repair_timing resizes every cell for slack and area before detailed routing, so paths
# that met lose slack that placement and the clock tree counted on. With -few_cells it changes
# the cells of failing paths alone, and each stage's slack stays an estimate of the routed one.
proc repair_timing_helper {args} {
  log_cmd repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -few_cells {*}$args -verbose
}
