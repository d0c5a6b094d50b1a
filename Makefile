FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES ?= 8
export NUM_CORES

BUILD_DIR := build/cfr
RESULTS := $(BUILD_DIR)/results
STAMPS := $(BUILD_DIR)/stamps
FLOORPLAN_DEF ?= $(BUILD_DIR)/floorplan.def

include flow/platform.mk
include flow/macros.mk
include tools/tools.mk
include flow/settings/synth.mk

DESIGN_JSON ?= design.json
RTL_FILES = $(shell python3 flow/design_files.py $(DESIGN_JSON))
STAMP = python3 flow/stamp.py

# Each stage runs the flow's own step in a make of its own, from the project's root.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  BUILD_DIR=$(BUILD_DIR) WORK_HOME=$(BUILD_DIR) RESULTS_DIR=$(RESULTS) LOG_DIR=$(BUILD_DIR)/logs \
  REPORTS_DIR=$(BUILD_DIR)/reports OBJECTS_DIR=$(BUILD_DIR)/objects FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: test ci-bench all synth floorplan place cts grt route final signoff early early-placed check-floorplan check-route platform triage FORCE
all: final

# STAGE INPUTS
# A stage runs again when the digest of its inputs changes, whatever the files' dates.
FLOW_INPUTS = flow/config.mk flow/platform.mk flow/macros.mk tools/tools.mk constraints/cfr_func.sdc

$(STAMPS)/synth: FORCE
	@$(STAMP) $@ --value "$(SYNTH_VERSION)" --value "$(SYNTH_EFFORT)" \
	  $(DESIGN_JSON) flow/settings/synth.mk $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/cfr_func.sdc flow/platform.mk flow/macros.mk

$(STAMPS)/floorplan: FORCE
	@$(STAMP) $@ --value "$(PNR_VERSION)" --value "$(FLOORPLAN_DEF)" $(FLOW_INPUTS) flow/settings/floorplan.mk \
	  flow/floorplan.py flow/scripts/floorplan_taps.tcl flow/scripts/pdn.tcl flow/scripts/scan_swap.tcl

$(STAMPS)/place: FORCE
	@$(STAMP) $@ flow/settings/place.mk flow/scripts/scan_stitch.tcl

$(STAMPS)/cts: FORCE
	@$(STAMP) $@ flow/settings/cts.mk flow/scripts/post_cts.tcl

$(STAMPS)/final: FORCE
	@$(STAMP) $@ flow/settings/final.mk flow/scripts/floorplan_grid_rc.tcl

# SYNTHESIS
# The netlist is replaced only when it changes, so an unchanged one starts no layout.
$(BUILD_DIR)/synth.done: $(STAMPS)/synth
	@mkdir -p $(BUILD_DIR)/logs
	@echo "synthesis: $(BUILD_DIR)/logs/synth.log"
	@DESIGN_NAME=cfr RTL_FILES="$(RTL_FILES)" SDC_FILE=constraints/cfr_func.sdc \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
	  LEF_FILES="$(CELL_LEF_FILES) $(MACRO_LEF_FILES)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  SYNTH_DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" TIEHI_CELL_AND_PORT="$(TIEHI_CELL_AND_PORT)" \
	  TIELO_CELL_AND_PORT="$(TIELO_CELL_AND_PORT)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SETUP_MARGIN=$(SYNTH_SETUP_MARGIN) \
	  SYNTH_NETLIST=$(BUILD_DIR)/synth.new.v SYNTH_REPORTS=$(BUILD_DIR)/reports/synth \
	  $(SYNTHESIZE) > $(BUILD_DIR)/logs/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/logs/synth.log; exit 1)
	@cmp -s $(BUILD_DIR)/synth.new.v $(BUILD_DIR)/synth.v || mv $(BUILD_DIR)/synth.new.v $(BUILD_DIR)/synth.v
	@rm -f $(BUILD_DIR)/synth.new.v
	@cat $(BUILD_DIR)/reports/synth/synth_units.txt
	@touch $@

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.done
	@:

synth: $(BUILD_DIR)/synth.v

# LAYOUT
$(RESULTS)/2_floorplan.odb: $(BUILD_DIR)/synth.v $(STAMPS)/floorplan
	$(if $(FLOORPLAN_DEF),python3 flow/floorplan.py --netlist $(BUILD_DIR)/synth.v --out $(FLOORPLAN_DEF))
	@echo "floorplan: $(BUILD_DIR)/logs"
	@$(FLOW) do-yosys do-1_synth do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place
	@echo "place: $(BUILD_DIR)/logs"
	@$(FLOW) do-place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts
	@echo "cts: $(BUILD_DIR)/logs"
	@$(FLOW) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	@echo "grt: $(BUILD_DIR)/logs"
	@$(FLOW) do-grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	@echo "route: $(BUILD_DIR)/logs"
	@$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final
	@echo "final: $(BUILD_DIR)/logs"
	@$(FLOW) do-finish do-gds

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# SIGN-OFF
signoff: final
	signoff run signoff/cfr.toml -j $(NUM_CORES)

early: $(BUILD_DIR)/synth.v
	signoff run signoff/cfr.toml --early $(BUILD_DIR)/synth.v --out build/signoff_early

$(BUILD_DIR)/placed.def: $(RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit flow/scripts/write_def.tcl > $(BUILD_DIR)/logs/placed_def.log

early-placed: $(BUILD_DIR)/placed.def
	signoff run signoff/cfr.toml --early $< --out build/signoff_early_placed

check-floorplan: $(BUILD_DIR)/placed.def
	python3 flow/pending_gate.py --check check_floorplan -- python3 flow/check_floorplan.py --def $< $(foreach file,flow/config.mk $(wildcard flow/settings/*.mk),--config $(file))

# Violations that the router left in the routed layout
check-route: $(RESULTS)/6_final.gds
	python3 flow/pending_gate.py --check check_route -- python3 flow/check_route.py --report $(BUILD_DIR)/reports/5_route_drc.rpt --def $(RESULTS)/6_final.def

# TECHNOLOGY
platform:
	python3 flow/platform.py --out flow/platform.mk

FORCE:

# TIMING TRIAGE
# Worst setup endpoints of a saved stage, summed up by unit and by register bus.
TRIAGE_STAGE ?= 3_place
TRIAGE_ENDPOINTS ?= 3000
triage: $(RESULTS)/$(TRIAGE_STAGE).odb
	@ODB_FILE=$< SDC_FILE=$(RESULTS)/$(TRIAGE_STAGE).sdc ENDPOINTS=$(TRIAGE_ENDPOINTS) \
	  REPORT_FILE=$(BUILD_DIR)/reports/$(TRIAGE_STAGE)_endpoints.txt \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/triage/endpoints.tcl > $(BUILD_DIR)/logs/triage_$(TRIAGE_STAGE).log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/logs/triage_$(TRIAGE_STAGE).log; exit 1)
	@python3 flow/triage/summarize.py $(BUILD_DIR)/reports/$(TRIAGE_STAGE)_endpoints.txt

# TESTS
# The model, our own checks on their bad inputs, and the four-state reset simulation of the RTL.
test:
	python3 -m pytest -q -p no:cacheprovider tests
	python3 tools/reset_sim/run_reset_sim.py
	python3 tools/reset_sim/run_reset_sim.py --case tests/cases/reset_unreset_valid
	for case in scan_tiny scan_swapped_links scan_short_report; do python3 tools/scan_sim/run_scan_sim.py --case tests/cases/$$case || exit 1; done

# The bench and its mutants on the RTL under sign-off, with what is pending listed in signoff/pending.
ci-bench:
	signoff run signoff/cfr.toml -j $(NUM_CORES) --only lock,design,bench,mutants --out build/signoff_bench
