# HOLD PADDING AHEAD
# Setup that hold padding will take at SS on the stream and core scan inputs and on the SRAM
# inputs, in ps. Synthesis, placement and the clock tree add it to these paths (derived in the
# specification, Timing budget, Stage margins).
export PORT_HOLD_PADDING = 180
export SRAM_HOLD_PADDING = 60

# CLOCK GATES AHEAD
# Setup that the clock tree will take from the clock gates' enables, in ps: the gates' early
# clock and their moves and sizes (derived in the specification, Timing budget, Stage margins).
export GATE_ENABLE_PADDING = 200
export PORT_PADDING_TCL = flow/scripts/port_padding.tcl
