# CHANGE
# Start registers that the change rewires by hand, and how. Release 1.1's change ORed its read
# word in front of the response register (u_registers.response_data u_registers.stats_read 32)
# and cleared the response error with its hit flag (u_registers.response_error u_registers.stats_hit).
# Each change sets these anew, and leaves them empty where it needs no such edit.
ECO_CHANGED =
export ECO_READ_OR =
export ECO_ERROR_AND =

# Start registers whose D-input cone is copied from the changed netlist, and what each cone must
# hold. Release 1.3's revision field changes only the low byte of the ID word in the read word's
# register, and each of its bits comes from a tie cell of its own.
ECO_REBUILD = $(foreach bit,0 1 2 3 4 5 6 7,u_registers.read_misc[$(bit)])
ECO_REBUILD_CHECKS = --one-tie-each

# PLACEMENT
# New loads that one leaf buffer of the clk tree may take
export CLOCK_LEAF_NEW_LOADS = 4

# REPAIR
# Setup slack that the repair aims for on the new paths, in ps. The flow's extraction read route-14
# 5.6 ps below sign-off, and the change's own paths were placed by the ECO alone, so the margin
# is that of the global route stage (Specification, Stage margins) less what sign-off gives back.
export ECO_REPAIR_SETUP_MARGIN = 25
