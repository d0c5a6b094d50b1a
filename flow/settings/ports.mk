# HOLD PADDING AHEAD
# Setup that hold padding will take at SS on the stream and core scan inputs and on the SRAM
# inputs, in ps. Synthesis, placement and the clock tree add it to these paths (derived in the
# specification, Timing budget, Stage margins).
export PORT_HOLD_PADDING = 180
export SRAM_HOLD_PADDING = 60
export PORT_PADDING_TCL = flow/scripts/port_padding.tcl
