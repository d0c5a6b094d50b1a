# RELEASE 1.1 CHANGE
# Start registers that the change rewires by hand, and how: the read word is ORed in front of
# the response register, and the hit flag clears the response error.
ECO_CHANGED = u_registers.response_data* u_registers.response_error*
export ECO_READ_OR = u_registers.response_data u_registers.stats_read 32
export ECO_ERROR_AND = u_registers.response_error u_registers.stats_hit

# PLACEMENT
# New loads that one leaf buffer of the clk tree may take
export CLOCK_LEAF_NEW_LOADS = 4

# REPAIR
# Setup slack that the repair aims for on the new paths, in ps. The flow's extraction read route-14
# 5.6 ps below sign-off, and the change's own paths were placed by the ECO alone, so the margin
# is that of the global route stage (Specification, Stage margins) less what sign-off gives back.
export ECO_REPAIR_SETUP_MARGIN = 25
