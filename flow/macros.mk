# SRAM MACROS
# The kit has one typical Liberty view of each, which every corner reads.
MACROS = fakeram7_256x32 fakeram7_128x64 fakeram7_64x256
MACRO_LIB_FILES = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
MACRO_LEF_FILES = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
