# FLOORPLAN
# The floorplan generator writes the outline, rows, pins and placed macros as a DEF.
export FLOORPLAN_DEF ?= $(BUILD_DIR)/floorplan.def
export PDN_TCL = flow/scripts/pdn.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TAPCELL_TCL = flow/scripts/floorplan_taps.tcl
# Outline frozen with the RTL: bounding box width and height in um
FLOORPLAN_OUTLINE = 340.524 261.900
