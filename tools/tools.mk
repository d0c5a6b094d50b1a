# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_EFFORT = high
SYNTH_OUTLINE_EFFORT = 0
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# PLACE AND ROUTE
export OPENROAD_EXE := $(shell command -v laypnr)
PNR_VERSION := $(shell laypnr -version 2>/dev/null)

# GLOBAL ROUTE
# Repair after global routing changes the cells of failing paths alone.
export GRT_REPAIR_TCL = tools/grt_repair.tcl

# ECO
# The router's own repair on extracted parasitics, run after detailed routing and fill.
ECO_SCRIPT = tools/eco.tcl
