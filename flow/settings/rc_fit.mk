# ESTIMATED PARASITICS
# Every stage reads the wire values fitted on the routed block in place of the platform's.
RC_FIT_TCL = flow/settings/rc_fit.tcl
$(if $(wildcard $(RC_FIT_TCL)),,$(error $(RC_FIT_TCL) is missing, run 'make rc-fit' on a routed block first))
export LAYER_PARASITICS_FILE = $(RC_FIT_TCL)
