# RELEASE 1.1 CHANGE
# Start registers that the change rewires by hand, and how: the read word is ORed in front of
# the response register, and the hit flag clears the response error.
ECO_CHANGED = u_registers.response_data* u_registers.response_error*
export ECO_READ_OR = u_registers.response_data u_registers.stats_read 32
export ECO_ERROR_AND = u_registers.response_error u_registers.stats_hit

# PLACEMENT
# New loads that one leaf buffer of the clk tree may take
export CLOCK_LEAF_NEW_LOADS = 4
