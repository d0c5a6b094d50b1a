# ECO
# The routed layout is repaired only where it fails on extracted parasitics at either corner.
# Setup keeps a margin for the spares ECO, which loads the tree's leaves with the spare gates and
# routes about 1,000 nets again: on release 1.4's first layout with the SLVT-free early repairs it
# took 7.1 ps from a start path at SS.
export ECO_SETUP_MARGIN = 10  # ps
export ECO_HOLD_MARGIN = 0  # ps
