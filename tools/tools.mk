# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_EFFORT = high
SYNTH_OUTLINE_EFFORT = 0
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
# gatesyn only warns where a constraint names nothing, so the synthesis rules fail on this line
SYNTH_UNMATCHED = SDC-002.*nothing is named

# PLACE AND ROUTE
export OPENROAD_EXE := $(shell command -v laypnr)
PNR_VERSION := $(shell laypnr -version 2>/dev/null)

# REPAIR AFTER THE CLOCK TREE AND AFTER GLOBAL ROUTING
# Both repairs change the cells of failing paths alone.
export CTS_REPAIR_TCL = tools/layout_repair.tcl
export GRT_REPAIR_TCL = tools/layout_repair.tcl

# ECO
# The router's own repair on extracted parasitics, run after detailed routing and fill.
ECO_SCRIPT = tools/eco.tcl
