# CLOCK TREE
# Port budgets follow the built tree, so repair waits for the constraints to be read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 10  # ps

# SETUP MARGIN
# Hold repair at global route puts further delay cells on the scan data pins and the stream inputs.
CTS_SETUP_MARGIN = 100  # ps
