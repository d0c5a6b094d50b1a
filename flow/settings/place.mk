# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl

# PORT REGISTERS
# The registers on the stream ports stay within a strip along their pins' edge, in um.
export PRE_GLOBAL_PLACE_TCL = flow/scripts/port_registers.tcl
export PORT_REGISTER_DEPTH = 5
export PORT_REGISTER_REACH = 3

# SETUP MARGIN
# Placement repairs setup up to this margin, which the clock tree, hold repair and routing spend
# later (derived in the specification, Timing closure, Stage margins).
export PLACE_SETUP_MARGIN = 90  # ps
export PRE_DETAIL_PLACE_TCL = flow/scripts/place_repair.tcl
