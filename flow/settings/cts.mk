# CLOCK TREE
# Port budgets follow the built tree, so repair waits for the constraints to be read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 10  # ps

# SETUP MARGIN
# The repair after the tree aims at this margin, which global and detailed routing spend later.
export CTS_SETUP_MARGIN = 50  # ps

# LEAF CLUSTERS
# With the separators' filters behind gates, the tree builder's own choice left the ungated
# leaves at a median of 13 sinks over 8.3 um. Earlier layouts' leaves held 29 over 14.8 um.
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 20  # um
