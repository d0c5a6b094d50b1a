# POWER RECOVERY
# After the ECO, cells of the low and super-low thresholds take the regular threshold's cell of
# the same function and size where setup slack allows. The cells keep their footprint and pins,
# so the routed wires stay.
# The setup floor is the slack of the 500th worst endpoint of clk plus a margin. On release 1.0's
# layout the flow's extraction read that endpoint 5.7 ps below sign-off, and single register
# endpoints up to 9.2 ps above it. The margin covers both with 10 ps for a new layout, so the
# endpoints that the stage margins are judged on keep their slack.
export POWER_RANKED_ENDPOINTS = 500
export POWER_SETUP_FLOOR_MARGIN = 25  # ps

# One pass for each margin over the floor, from the most slack down
export POWER_CELL_MARGINS = 300 150 100 75 50 25  # ps

# Endpoints below a floor may lose this much to the slew and clock loads of swapped neighbours
export POWER_SLACK_TOLERANCE = 0.5  # ps
export POWER_HOLD_FLOOR = 10  # ps, the hold margin of the repair after global routing
export POWER_REVERT_ROUNDS = 30
