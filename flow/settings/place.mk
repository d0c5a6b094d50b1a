# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl

# SETUP MARGIN
# Placement times ideal clocks before any hold repair, which later slows the stream inputs and scan data pins.
PLACE_SETUP_MARGIN = 180  # ps
