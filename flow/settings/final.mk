# FINISHING
export PRE_FINAL_REPORT_TCL = flow/scripts/floorplan_grid_rc.tcl
