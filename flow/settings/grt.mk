# GLOBAL ROUTE
# The repair after global routing aims at this margin, for detailed routes and their extraction.
export GRT_SETUP_MARGIN = 30  # ps
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/grt_margin.tcl
