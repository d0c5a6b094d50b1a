# ECO
# The routed layout is repaired only where it fails on extracted parasitics at either corner.
export ECO_SETUP_MARGIN = 0  # ps
export ECO_HOLD_MARGIN = 0  # ps
