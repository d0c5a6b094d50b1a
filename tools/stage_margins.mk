# STAGE MARGINS
# Synthesis's own estimate of each endpoint's slack, for the stage margin check
SYNTH_ENDPOINTS = gatesyn tools/synth_endpoints.tcl
