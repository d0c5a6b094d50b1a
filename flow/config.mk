# DESIGN
export DESIGN_NAME = cfr
export DESIGN_NICKNAME = cfr
export PLATFORM = asap7
export BUILD_DIR ?= build/cfr

include flow/platform.mk

export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = constraints/cfr_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export SCAN_EN_FREE = 1  # the flow times scan paths too

# MACROS
include flow/macros.mk
export ADDITIONAL_LEFS += $(MACRO_LEF_FILES)
export ADDITIONAL_LIBS += $(MACRO_LIB_FILES)
export SLOW_LIB_FILES += $(MACRO_LIB_FILES)
export FAST_LIB_FILES += $(MACRO_LIB_FILES)
export TYPICAL_LIB_FILES += $(MACRO_LIB_FILES)

include flow/settings/rc_fit.mk
include flow/settings/floorplan.mk
include flow/settings/ports.mk
include flow/settings/place.mk
include flow/settings/cts.mk
include flow/settings/grt.mk
include flow/settings/eco.mk
include flow/settings/power.mk
include flow/settings/final.mk
