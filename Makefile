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
include flow/settings/floorplan.mk
include flow/settings/ports.mk

DESIGN_JSON ?= design.json
RTL_FILES = $(shell python3 flow/design_files.py $(DESIGN_JSON))
STAMP = python3 flow/stamp.py

# A functional ECO's patched copy of the sources (see FUNCTIONAL ECO below)
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL_PATCHES = $(filter %_rtl.patch,$(ECO_PATCHES))
ECO_DIR = build/eco
ECO_SOURCE = $(ECO_DIR)/source
ECO_DESIGN_JSON = $(ECO_SOURCE)/design.json
ECO_RTL_FILES = $(shell test -f $(ECO_DESIGN_JSON) && python3 flow/design_files.py $(ECO_DESIGN_JSON))
ECO_SOURCE_FILES = design.json $(wildcard rtl/*.sv tb/*.sv model/*.py)

# Each stage runs the flow's own step in a make of its own, from the project's root.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  BUILD_DIR=$(BUILD_DIR) WORK_HOME=$(BUILD_DIR) RESULTS_DIR=$(RESULTS) LOG_DIR=$(BUILD_DIR)/logs \
  REPORTS_DIR=$(BUILD_DIR)/reports OBJECTS_DIR=$(BUILD_DIR)/objects FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: test ci-bench all synth floorplan place cts grt route eco power final signoff signoff-base early early-placed check-floorplan check-route check-layout check-slack check-vt macro-hold clock-tree own-checks check-floorplan-final platform triage FORCE
all: final

# STAGE INPUTS
# A stage runs again when the digest of its inputs changes, whatever the files' dates.
FLOW_INPUTS = flow/config.mk flow/platform.mk flow/macros.mk tools/tools.mk constraints/cfr_func.sdc \
  flow/settings/rc_fit.mk flow/settings/rc_fit.tcl

$(STAMPS)/synth: FORCE
	@$(STAMP) $@ --value "$(SYNTH_VERSION)" --value "$(SYNTH_EFFORT)" --value "$(SYNTH_OUTLINE_EFFORT)" \
	  $(DESIGN_JSON) flow/settings/synth.mk $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/cfr_func.sdc flow/platform.mk flow/macros.mk \
	  flow/settings/ports.mk flow/scripts/port_padding.tcl flow/floorplan.py flow/settings/floorplan.mk

$(STAMPS)/floorplan: FORCE
	@$(STAMP) $@ --value "$(PNR_VERSION)" --value "$(FLOORPLAN_DEF)" $(FLOW_INPUTS) flow/settings/floorplan.mk \
	  flow/floorplan.py flow/scripts/floorplan_taps.tcl flow/scripts/pdn.tcl flow/scripts/scan_swap.tcl

$(STAMPS)/place: FORCE
	@$(STAMP) $@ flow/settings/place.mk flow/settings/ports.mk flow/scripts/port_padding.tcl flow/scripts/scan_stitch.tcl flow/scripts/port_registers.tcl flow/scripts/place_repair.tcl

$(STAMPS)/cts: FORCE
	@$(STAMP) $@ flow/settings/cts.mk flow/settings/ports.mk flow/scripts/port_padding.tcl flow/scripts/post_cts.tcl $(CTS_REPAIR_TCL)

$(STAMPS)/grt: FORCE
	@$(STAMP) $@ flow/settings/grt.mk flow/scripts/grt_margin.tcl $(GRT_REPAIR_TCL)

$(STAMPS)/eco: FORCE
	@$(STAMP) $@ flow/settings/eco.mk $(ECO_SCRIPT)

$(STAMPS)/power: FORCE
	@$(STAMP) $@ flow/settings/power.mk flow/scripts/power_recovery.tcl

$(STAMPS)/final: FORCE
	@$(STAMP) $@ flow/settings/final.mk flow/scripts/floorplan_grid_rc.tcl

# SYNTHESIS
# Synthesis runs twice. A quick first netlist gives the floorplan its macros and ports, and the
# netlist proper is built in that floorplan, so that its wire estimate sees the die, the macros
# and the pins. The netlist is replaced only when it changes, so an unchanged one starts no layout.
SYNTH_ENV = DESIGN_NAME=cfr RTL_FILES="$(RTL_FILES)" SDC_FILE=constraints/cfr_func.sdc \
  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
  LEF_FILES="$(CELL_LEF_FILES) $(MACRO_LEF_FILES)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  SYNTH_DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" TIEHI_CELL_AND_PORT="$(TIEHI_CELL_AND_PORT)" \
  TIELO_CELL_AND_PORT="$(TIELO_CELL_AND_PORT)" SYNTH_SETUP_MARGIN=$(SYNTH_SETUP_MARGIN)
SYNTH_FLOORPLAN_DEF = $(BUILD_DIR)/synth_floorplan.def

$(SYNTH_FLOORPLAN_DEF): $(STAMPS)/synth
	@mkdir -p $(BUILD_DIR)/logs
	@echo "synthesis floorplan: $(BUILD_DIR)/logs/synth_outline.log"
	@$(SYNTH_ENV) SYNTH_EFFORT=$(SYNTH_OUTLINE_EFFORT) SYNTH_FLOORPLAN_DEF= \
	  SYNTH_NETLIST=$(BUILD_DIR)/synth_outline.v SYNTH_REPORTS=$(BUILD_DIR)/reports/synth_outline \
	  $(SYNTHESIZE) > $(BUILD_DIR)/logs/synth_outline.log 2>&1 || (tail -20 $(BUILD_DIR)/logs/synth_outline.log; exit 1)
	@! grep -n "$(SYNTH_UNMATCHED)" $(BUILD_DIR)/logs/synth_outline.log || { echo "synthesis: a constraint names nothing"; exit 1; }
	python3 flow/floorplan.py --netlist $(BUILD_DIR)/synth_outline.v --out $@ --outline $(FLOORPLAN_OUTLINE) > $(BUILD_DIR)/logs/synth_floorplan.log

$(BUILD_DIR)/synth.done: $(SYNTH_FLOORPLAN_DEF)
	@echo "synthesis: $(BUILD_DIR)/logs/synth.log"
	@$(SYNTH_ENV) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_FLOORPLAN_DEF=$(SYNTH_FLOORPLAN_DEF) \
	  SYNTH_NETLIST=$(BUILD_DIR)/synth.new.v SYNTH_REPORTS=$(BUILD_DIR)/reports/synth \
	  $(SYNTHESIZE) > $(BUILD_DIR)/logs/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/logs/synth.log; exit 1)
	@! grep -n "$(SYNTH_UNMATCHED)" $(BUILD_DIR)/logs/synth.log || { echo "synthesis: a constraint names nothing"; exit 1; }
	@cmp -s $(BUILD_DIR)/synth.new.v $(BUILD_DIR)/synth.v || mv $(BUILD_DIR)/synth.new.v $(BUILD_DIR)/synth.v
	@rm -f $(BUILD_DIR)/synth.new.v
	@cat $(BUILD_DIR)/reports/synth/synth_units.txt
	@touch $@

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.done
	@:

synth: $(BUILD_DIR)/synth.v

# LAYOUT
$(RESULTS)/2_floorplan.odb: $(BUILD_DIR)/synth.v $(STAMPS)/floorplan
	$(if $(FLOORPLAN_DEF),python3 flow/floorplan.py --netlist $(BUILD_DIR)/synth.v --out $(FLOORPLAN_DEF) --outline $(FLOORPLAN_OUTLINE))
	@echo "floorplan: $(BUILD_DIR)/logs"
	@$(FLOW) do-yosys do-1_synth do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place
	@echo "place: $(BUILD_DIR)/logs"
	@$(FLOW) do-place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts
	@echo "cts: $(BUILD_DIR)/logs"
	@$(FLOW) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt
	@echo "grt: $(BUILD_DIR)/logs"
	@$(FLOW) do-grt

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	@echo "route: $(BUILD_DIR)/logs"
	@$(FLOW) do-5_2_route do-5_3_fillcell

# The ECO stage writes its own database, which the finishing steps take as the routed layout.
$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/eco
	@echo "eco: $(BUILD_DIR)/logs/5_4_eco.log, $(BUILD_DIR)/reports/5_4_eco.rpt"
	@$(FLOW) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco > /dev/null || (tail -20 $(BUILD_DIR)/logs/5_4_eco.log; exit 1)
	@test -f $@ || { echo "eco: no $@"; exit 1; }
	@cat $(BUILD_DIR)/reports/5_4_eco.rpt | head -8

# Cells of the low thresholds take the regular threshold's cell where setup slack allows. The
# stage writes its database only when no endpoint breaks its floors.
$(RESULTS)/5_5_power.odb: $(RESULTS)/5_4_eco.odb $(STAMPS)/power
	@echo "power: $(BUILD_DIR)/logs/5_5_power.log, $(BUILD_DIR)/reports/5_5_power.rpt"
	@rm -f $@
	@$(FLOW) run RUN_SCRIPT=flow/scripts/power_recovery.tcl RUN_LOG_NAME_STEM=5_5_power > /dev/null || (tail -20 $(BUILD_DIR)/logs/5_5_power.log; exit 1)
	@test -f $@ || { echo "power: no $@"; exit 1; }
	@head -6 $(BUILD_DIR)/reports/5_5_power.rpt

$(RESULTS)/5_route.odb: $(RESULTS)/5_5_power.odb
	@cp $< $@
	@$(FLOW) do-5_route.sdc

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final
	@echo "final: $(BUILD_DIR)/logs"
	@$(FLOW) do-finish do-gds

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
eco: $(RESULTS)/5_4_eco.odb
power: $(RESULTS)/5_5_power.odb
final: $(RESULTS)/6_final.gds

# SIGN-OFF
# RUN_NAME names the run in the tables that the RC check and the stage margin check write
RUN_NAME ?= unnamed
# The whole run takes about 20 GB at five cores on this design; our own scripts follow it
# SIGNOFF_ARGS=--record writes runs/signoff.csv, which later whole runs are held to.
SIGNOFF_CORES ?= 5
SIGNOFF_ARGS ?=
# Release 1.4: the spares ECO on the base layout, which must be release-1.4's. The stage margins
# compare the base layout's stages with sign-off of the ECO's final layout.
signoff: eco-final eco-synth-netlist base-check
	signoff run signoff/cfr_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; $(MAKE) --no-print-directory eco-views || status=1; \
	$(MAKE) --no-print-directory stage-margins STAGE_MARGINS_SIGNOFF=build/signoff/cfr_eco STAGE_MARGINS_DEF=$(ECO_RESULTS)/6_final.def || status=1; \
	$(MAKE) --no-print-directory power-steady POWER_STEADY_CONFIG=signoff/cfr_eco.toml POWER_DEF=$(ECO_RESULTS)/6_final.def || status=1; \
	exit $$status

# The base layout alone, held to release 1.1's pins and outline
signoff-base: final release-1.1-layout
	signoff run signoff/cfr.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; $(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory power-steady || status=1; exit $$status

own-checks: check-floorplan check-route check-layout check-slack check-vt macro-hold clock-tree rc-check stage-margins power-table
	$(MAKE) --no-print-directory equivalence NETLIST=$(RESULTS)/6_final.v
	$(MAKE) --no-print-directory reset-sim-netlist NETLIST=$(RESULTS)/6_final.v
	$(MAKE) --no-print-directory scan-sim-netlist NETLIST=$(RESULTS)/6_final.v

# BASE LAYOUT
# These sources build the base layout, the start of the spares ECO. The flow repeats exactly at a
# fixed thread count, and six threads give the DEF of run release-1.4b, whose digest is this.
BASE_DEF ?= $(RESULTS)/6_final.def
BASE_DEF_SHA256 = b4658b412c6af163bd97f575c7640bf6997dc15ac76dc5c29168c7a74639f0f9
.PHONY: base-check
base-check: $(RESULTS)/6_final.gds
	@test -f $(BASE_DEF) || { echo "base layout: FAIL no $(BASE_DEF)"; exit 1; }
	@if [ "$$(sha256sum < $(BASE_DEF) | cut -d' ' -f1)" = "$(BASE_DEF_SHA256)" ]; then \
	  echo "base layout: PASS $(BASE_DEF) is release-1.4b's"; \
	else \
	  echo "base layout: FAIL $(BASE_DEF) differs from release-1.4b's (build it with NUM_CORES=6)"; exit 1; \
	fi

# RELEASE 1.1 LAYOUT
# Sign-off's frozen check holds the outline, ports and pins to release 1.1's layout, which is
# rebuilt from its own commit, unpacked from the repository's history into the build folder. Its
# make starts from a clean environment, so that no setting or variable of this one reaches it.
RELEASE_1_1_COMMIT = d736ebe
RELEASE_1_1_DIR = build/release-1.1
RELEASE_1_1_DEF = $(RELEASE_1_1_DIR)/build/cfr_eco/results/6_final.def
.PHONY: release-1.1-layout
release-1.1-layout: $(RELEASE_1_1_DEF)

$(RELEASE_1_1_DEF):
	@rm -rf $(RELEASE_1_1_DIR)
	@mkdir -p $(RELEASE_1_1_DIR)
	git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1_DIR)
	@echo "release 1.1 layout: $(RELEASE_1_1_DIR)/build.log"
	@cd $(RELEASE_1_1_DIR) && env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp make --no-print-directory eco-final NUM_CORES=$(NUM_CORES) \
	  > build.log 2>&1 \
	  || { tail -20 build.log; exit 1; }

# SLVT share of the routed layout's cells
check-vt: $(RESULTS)/6_final.gds
	python3 flow/report_vt.py $(RESULTS)/6_final.def

early: $(BUILD_DIR)/synth.v
	signoff run signoff/cfr.toml --early $(BUILD_DIR)/synth.v --out build/signoff_early

$(BUILD_DIR)/placed.def: $(RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit flow/scripts/write_def.tcl > $(BUILD_DIR)/logs/placed_def.log

early-placed: $(BUILD_DIR)/placed.def
	signoff run signoff/cfr.toml --early $< --out build/signoff_early_placed

check-floorplan: $(BUILD_DIR)/placed.def
	python3 flow/pending_gate.py --check check_floorplan -- python3 flow/check_floorplan.py --def $< --outline $(FLOORPLAN_OUTLINE) $(foreach file,flow/config.mk $(wildcard flow/settings/*.mk),--config $(file))

# The same targets on the final layout, for a layout that has no placement stage of its own (the ECO)
check-floorplan-final: $(RESULTS)/6_final.gds
	python3 flow/pending_gate.py --check check_floorplan -- python3 flow/check_floorplan.py --def $(RESULTS)/6_final.def --outline $(FLOORPLAN_OUTLINE) $(foreach file,flow/config.mk $(wildcard flow/settings/*.mk),--config $(file))

# Violations that the router left in the routed layout
ROUTE_DRC_REPORT ?= $(BUILD_DIR)/reports/5_4_eco_drc.rpt
check-route: $(RESULTS)/6_final.gds
	python3 flow/pending_gate.py --check check_route -- python3 flow/check_route.py --report $(ROUTE_DRC_REPORT) --def $(RESULTS)/6_final.def

# Every net routed, every supply pin connected and every instance placed
check-layout: $(RESULTS)/6_final.gds
	ODB_FILE=$(RESULTS)/6_final.odb python3 flow/pending_gate.py --check check_layout -- $(OPENROAD_EXE) -exit flow/scripts/check_layout.tcl

# Setup, hold, slew and capacitance in the flow's final report
check-slack: $(RESULTS)/6_final.gds
	python3 flow/pending_gate.py --check check_slack -- python3 flow/check_slack.py --report $(BUILD_DIR)/reports/6_finish.rpt

# Delay cells and buffers between the SRAM inputs and their drivers in the routed layout
macro-hold: $(RESULTS)/6_final.gds
	@ODB_FILE=$(RESULTS)/6_final.odb REPORT_FILE=$(BUILD_DIR)/reports/macro_hold.txt \
	  $(OPENROAD_EXE) -exit flow/scripts/report_macro_hold.tcl > $(BUILD_DIR)/logs/macro_hold.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/macro_hold.log; exit 1; }
	@cat $(BUILD_DIR)/reports/macro_hold.txt

# Skew and insertion delay of the routed clock trees, with extracted parasitics, a corner a session.
# Registers that STOPPED_CLOCK_PATTERN names may have a clock that a closed gate holds.
CLOCK_TREE_CORNERS = slow fast
STOPPED_CLOCK_PATTERN ?=
clock-tree: $(RESULTS)/6_final.gds
	@for corner in $(CLOCK_TREE_CORNERS); do \
	  libs="$(SLOW_LIB_FILES) $(MACRO_LIB_FILES)"; [ $$corner = fast ] && libs="$(FAST_LIB_FILES) $(MACRO_LIB_FILES)"; \
	  ODB_FILE=$(RESULTS)/6_final.odb SPEF_FILE=$(RESULTS)/6_final.spef SDC_FILE=constraints/cfr_func.sdc \
	  LIB_FILES="$$libs" CORNER=$$corner PORT_SPREAD_PCT=5 PORT_SPREAD_PS=30 STOPPED_CLOCK_PATTERN="$(STOPPED_CLOCK_PATTERN)" \
	  REPORT_FILE=$(BUILD_DIR)/reports/clock_tree_$$corner.txt \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/scripts/report_clock_tree.tcl > $(BUILD_DIR)/logs/clock_tree_$$corner.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/clock_tree_$$corner.log; exit 1; }; \
	  cat $(BUILD_DIR)/reports/clock_tree_$$corner.txt; \
	done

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
# The model, our own checks on their bad inputs, the four-state
# reset simulation of the RTL, and the bench's reset runs from random start states.
test:
	python3 -m pytest -q -p no:cacheprovider tests
	python3 tools/reset_sim/run_reset_sim.py
	python3 tools/reset_sim/run_reset_sim.py --case tests/cases/reset_unreset_valid
	python3 tools/reset_sim/run_reset_sim.py --case tests/cases/reset_gate_enable_unknown
	for case in scan_tiny scan_swapped_links scan_short_report; do python3 tools/scan_sim/run_scan_sim.py --case tests/cases/$$case || exit 1; done
	$(MAKE) --no-print-directory bench-random
	$(MAKE) --no-print-directory busy-window busy-window-fault
	$(MAKE) --no-print-directory gate-duty gate-duty-fault

# The bench's reset runs in the simulator from random two-state start states of the design, a
# seed each, four runs side by side on one thread each. The planted case leaves the coefficient
# shadow registers unreset and must fail.
BENCH_RANDOM_SEEDS ?= 1 2 3
.PHONY: bench-random
bench-random:
	python3 tools/bench_random/run_bench_random.py --seeds $(BENCH_RANDOM_SEEDS) --jobs 4 --threads 1
	python3 tools/bench_random/run_bench_random.py --case tests/cases/bench_random_unreset_coef --jobs 1 --threads 1

# The bench, its mutants and its coverage on the RTL under sign-off, with what is pending listed in signoff/pending
ci-bench: eco-source
	signoff run signoff/cfr_eco.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out build/signoff_bench

# BUSY WINDOW
# The sustained workload's busy span, simulated with the unchanged bench, against sign-off's power
# window. The planted case ends the window 63 ps late and must fail.
.PHONY: busy-window busy-window-fault
busy-window:
	python3 tools/busy_window/run_busy_window.py

busy-window-fault:
	@mkdir -p build/checks
	@python3 tools/busy_window/run_busy_window.py --config tests/cases/busy_window_late/cfr.toml --out build/checks/busy_window_late \
	  > build/checks/busy_window_late.txt; status=$$?; cat build/checks/busy_window_late.txt; \
	  test $$status = 1 && grep -q "FAIL tests/cases/busy_window_late/cfr.toml counts power from" build/checks/busy_window_late.txt \
	  && echo "busy window: PASS the late window fails"

# GATE DUTY
# The share of the busy span's and the steady block's cycles in which each clock gate is closed,
# from a simulation of the unchanged bench. The planted steady block lies after the run and must fail.
.PHONY: gate-duty gate-duty-fault
gate-duty:
	python3 tools/gate_duty/run_gate_duty.py --steady-from-ns $(POWER_STEADY_FROM_NS) --steady-to-ns $(POWER_STEADY_TO_NS)

gate-duty-fault:
	@mkdir -p build/checks
	@python3 tools/gate_duty/run_gate_duty.py --steady-from-ns 20000 --steady-to-ns 22000 --out build/checks/gate_duty_late \
	  > build/checks/gate_duty_late.txt; status=$$?; tail -3 build/checks/gate_duty_late.txt; \
	  test $$status = 1 && grep -q "saw no clock edge in a window" build/checks/gate_duty_late.txt \
	  && echo "gate duty: PASS the late steady block fails"

# POWER TABLE
# Sign-off's per-instance power of one run, summed by kind of cell and by unit, with the final DEF for connectivity
POWER_SIGNOFF ?= build/signoff/cfr
POWER_DEF ?= $(RESULTS)/6_final.def
POWER_TABLE ?= $(BUILD_DIR)/reports/power_table.rst

.PHONY: power-table
power-table:
	python3 flow/power/power_table.py --signoff $(POWER_SIGNOFF) --def $(POWER_DEF) \
	  $(foreach lef,$(CELL_LEF_FILES) $(MACRO_LEF_FILES),--lef $(lef)) \
	  --run $(RUN_NAME) --out $(POWER_TABLE) --table $(POWER_TABLE:.rst=.tsv)

# POWER OVER ONE STEADY BLOCK
# The same power check over the busy span's third block, t0 + 6,144 to t0 + 9,216 cycles of the
# bench's 678 ps clock, in which the engine is never idle (Specification, Power, Busy span).
POWER_STEADY_FROM_NS = 6370.149
POWER_STEADY_TO_NS = 8452.965
POWER_STEADY_CONFIG ?= signoff/cfr.toml

.PHONY: power-steady
power-steady:
	python3 flow/power/steady_config.py --config $(POWER_STEADY_CONFIG) --from-ns $(POWER_STEADY_FROM_NS) \
	  --to-ns $(POWER_STEADY_TO_NS) --out build/power_steady.toml
	signoff run build/power_steady.toml --only power -j $(SIGNOFF_CORES) --out build/signoff_power_steady
	$(MAKE) --no-print-directory power-table POWER_SIGNOFF=build/signoff_power_steady POWER_DEF=$(POWER_DEF) \
	  POWER_TABLE=$(BUILD_DIR)/reports/power_table_steady.rst RUN_NAME=$(RUN_NAME)-steady

# WIRE PARASITICS FIT
# The estimates' per-layer wire values, fitted on the routed block against its extraction.
RC_FIT_ODB ?= $(RESULTS)/6_final.odb
RC_FIT_SPEF ?= $(RESULTS)/6_final.spef
RC_FIT_SETTINGS ?= flow/settings/rc_fit.tcl
RC_FIT_WIRES = $(BUILD_DIR)/reports/rc_fit_wires.tsv

.PHONY: rc-fit
rc-fit:
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@rm -f $(RC_FIT_WIRES)
	@ODB_FILE=$(RC_FIT_ODB) WIRES_FILE=$(RC_FIT_WIRES) $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/rc_fit/measure_wires.tcl \
	  > $(BUILD_DIR)/logs/rc_fit.log 2>&1 || (tail -20 $(BUILD_DIR)/logs/rc_fit.log; exit 1)
	OMP_NUM_THREADS=$(NUM_CORES) python3 flow/rc_fit/fit_rc.py --wires $(RC_FIT_WIRES) --spef $(RC_FIT_SPEF) \
	  --database $(RC_FIT_ODB) --platform-rc $(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  --report $(BUILD_DIR)/reports/rc_fit.rpt --settings $(RC_FIT_SETTINGS)

# The values that every stage read, held to the final layout's extraction, which is read as it stands
RC_CHECK_WIRES = $(BUILD_DIR)/reports/rc_check_wires.tsv

.PHONY: rc-check
rc-check:
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@rm -f $(RC_CHECK_WIRES) $(BUILD_DIR)/reports/rc_check.rpt
	@test -f $(RESULTS)/6_final.odb || { echo "rc check: no $(RESULTS)/6_final.odb"; exit 2; }
	@ODB_FILE=$(RESULTS)/6_final.odb WIRES_FILE=$(RC_CHECK_WIRES) $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/rc_fit/measure_wires.tcl \
	  > $(BUILD_DIR)/logs/rc_check.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/rc_check.log; exit 2; }
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 OMP_NUM_THREADS=$(NUM_CORES) python3 flow/pending_gate.py --check rc_check -- \
	  python3 flow/rc_fit/fit_rc.py --wires $(RC_CHECK_WIRES) --spef $(RESULTS)/6_final.spef --database $(RESULTS)/6_final.odb \
	  --check $(RC_FIT_SETTINGS) --report $(BUILD_DIR)/reports/rc_check.rpt --table $(BUILD_DIR)/reports/rc_check.tsv --run $(RUN_NAME)

# NETLIST CHECKS
# The reset simulation, the scan shift simulation and the equivalence check of one netlist (NETLIST),
# by default the synthesized one, or for the scan simulation the placed one, whose chains are stitched.
# Each *-fault target runs its check on a copy of that netlist with one planted fault, which must fail.
NETLIST_THREADS ?= 2
PLACED_NETLIST = build/checks/netlists/3_place.v
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt
RESET_SIM = python3 tools/reset_sim/run_reset_sim.py --threads $(NETLIST_THREADS) --netlist $(or $(NETLIST),$(BUILD_DIR)/synth.v)
SCAN_SIM = python3 tools/scan_sim/run_scan_sim.py --threads $(NETLIST_THREADS) --netlist $(or $(NETLIST),$(PLACED_NETLIST)) \
  --chains $(SCAN_CHAINS)

.PHONY: reset-sim-netlist reset-sim-netlist-fault scan-sim-netlist scan-sim-netlist-fault
reset-sim-netlist:
	@$(RESET_SIM)

reset-sim-netlist-fault:
	@$(RESET_SIM) --case tests/cases/reset_netlist_unreset_valid

scan-sim-netlist: $(if $(NETLIST),,$(PLACED_NETLIST))
	@$(SCAN_SIM)

scan-sim-netlist-fault: $(if $(NETLIST),,$(PLACED_NETLIST))
	@$(SCAN_SIM) --case tests/cases/scan_netlist_broken_chain

# The placed database is read as it stands, so that no check starts a stage of the layout
$(PLACED_NETLIST): FORCE
	@test -f $(RESULTS)/3_place.odb || { echo "placed netlist: FAIL no $(RESULTS)/3_place.odb"; exit 1; }
	@mkdir -p $(@D)
	@if [ ! -f $@ ] || [ $(RESULTS)/3_place.odb -nt $@ ]; then \
	  ODB_FILE=$(RESULTS)/3_place.odb VERILOG_FILE=$@.new $(OPENROAD_EXE) -exit tools/write_netlist.tcl > $(@D)/3_place.log 2>&1 \
	  && mv $@.new $@ || { tail -20 $(@D)/3_place.log; exit 1; }; \
	fi

include tools/equivalence.mk

# STAGE MARGINS
# Each stage's setup slack, less its written margin, against sign-off's on its worst endpoints of clk.
# The netlist and databases are read as they stand, so that the check starts no stage of the layout.
include tools/stage_margins.mk
STAGE_MARGINS_SIGNOFF ?= build/signoff/cfr
STAGE_MARGINS_DEF ?= $(RESULTS)/6_final.def
STAGE_MARGINS_DIR = $(BUILD_DIR)/stage_margins
STAGE_MARGINS_LAYOUT = placement:3_place clock_tree:4_cts global_route:5_1_grt
STAGE_MARGINS_SETTINGS = flow/settings/synth.mk flow/settings/place.mk flow/settings/cts.mk flow/settings/grt.mk
STAGE_MARGINS_NAMES = synthesis $(foreach stage,$(STAGE_MARGINS_LAYOUT),$(firstword $(subst :, ,$(stage))))

.PHONY: stage-margins
stage-margins:
	@mkdir -p $(STAGE_MARGINS_DIR) $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@rm -f $(STAGE_MARGINS_DIR)/*.tsv $(BUILD_DIR)/reports/stage_margins.rpt
	@test -f $(BUILD_DIR)/synth.v || { echo "stage margins: no $(BUILD_DIR)/synth.v"; exit 2; }
	@test -f $(SYNTH_FLOORPLAN_DEF) || { echo "stage margins: no $(SYNTH_FLOORPLAN_DEF)"; exit 2; }
	@DESIGN_NAME=cfr SYNTH_NETLIST=$(BUILD_DIR)/synth.v SDC_FILE=constraints/cfr_func.sdc \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" LEF_FILES="$(CELL_LEF_FILES) $(MACRO_LEF_FILES)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SLACKS_FILE=$(STAGE_MARGINS_DIR)/synthesis.tsv SYNTH_FLOORPLAN_DEF=$(SYNTH_FLOORPLAN_DEF) \
	  $(SYNTH_ENDPOINTS) > $(BUILD_DIR)/logs/stage_margins_synthesis.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/stage_margins_synthesis.log; exit 2; }
	@! grep -n "$(SYNTH_UNMATCHED)" $(BUILD_DIR)/logs/stage_margins_synthesis.log || { echo "stage margins: a constraint names nothing"; exit 2; }
	@for stage in $(STAGE_MARGINS_LAYOUT); do \
	  name=$${stage%%:*}; database=$(RESULTS)/$${stage#*:}.odb; \
	  test -f $$database || { echo "stage margins: no $$database"; exit 2; }; \
	  STAGE=$$name ODB_FILE=$$database SDC_FILE=constraints/cfr_func.sdc SLACKS_FILE=$(STAGE_MARGINS_DIR)/$$name.tsv \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYER_PARASITICS_FILE=flow/settings/rc_fit.tcl \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/stage_margins/stage_slacks.tcl > $(BUILD_DIR)/logs/stage_margins_$$name.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/stage_margins_$$name.log; exit 2; }; \
	done
	python3 flow/pending_gate.py --check stage_margins -- python3 flow/stage_margins/stage_margins.py \
	  --signoff $(STAGE_MARGINS_SIGNOFF) --layout $(STAGE_MARGINS_DEF) $(foreach file,$(STAGE_MARGINS_SETTINGS),--settings $(file)) \
	  $(foreach name,$(STAGE_MARGINS_NAMES),--stage $(name)=$(STAGE_MARGINS_DIR)/$(name).tsv) \
	  --report $(BUILD_DIR)/reports/stage_margins.rpt --table $(BUILD_DIR)/reports/stage_margins.tsv --run $(RUN_NAME)

# HAND-OFF VIEWS
# GDS, abstract, timing models, netlists, parasitics and mode constraints of the routed block.
# The final database is read as it stands, so that no stage of the layout runs again, and each
# corner's timing view is written in a session of its own.
VIEWS_SOURCE ?= $(RESULTS)
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 4
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_RUN = $(OPENROAD_EXE) -threads $(VIEWS_THREADS) -exit
VIEWS_RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_CORNERS = ss ff
VIEWS_SLOW_LIBS = $(SLOW_LIB_FILES) $(MACRO_LIB_FILES)
VIEWS_FAST_LIBS = $(FAST_LIB_FILES) $(MACRO_LIB_FILES)

.PHONY: views views-compare
views:
	@for file in 6_final.odb 6_final.def 6_final.gds; do \
	  test -f $(VIEWS_SOURCE)/$$file || { echo "views: FAIL no $(VIEWS_SOURCE)/$$file"; exit 1; }; \
	done
	@rm -rf $(VIEWS_WORK)
	@rm -f $(VIEWS_DIR)/cfr.* $(VIEWS_DIR)/cfr_*.* $(VIEWS_DIR)/model_compare.txt
	@mkdir -p $(VIEWS_WORK)
	cp $(VIEWS_SOURCE)/6_final.gds $(VIEWS_DIR)/cfr.gds
	@echo "views: abstract and netlists"
	@ODB_FILE=$(VIEWS_SOURCE)/6_final.odb RAW_LEF_FILE=$(VIEWS_WORK)/cfr_raw.lef NETLIST_FILE=$(VIEWS_DIR)/cfr.v \
	  PG_NETLIST_FILE=$(VIEWS_DIR)/cfr_pg.v $(VIEWS_RUN) flow/views/write_abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	python3 flow/views/abstract_lef.py write --raw $(VIEWS_WORK)/cfr_raw.lef --def $(VIEWS_SOURCE)/6_final.def --lef $(VIEWS_DIR)/cfr.lef
	python3 flow/views/abstract_lef.py check --lef $(VIEWS_DIR)/cfr.lef --def $(VIEWS_SOURCE)/6_final.def
	@for corner in $(VIEWS_CORNERS); do \
	  libs="$(VIEWS_SLOW_LIBS)"; [ $$corner = ff ] && libs="$(VIEWS_FAST_LIBS)"; \
	  echo "views: parasitics and timing model, $$corner"; \
	  ODB_FILE=$(VIEWS_SOURCE)/6_final.odb LIB_FILES="$$libs" RCX_RULES=$(VIEWS_RCX_RULES) SDC_FILE=constraints/cfr_views.sdc \
	  CORNER=$$corner SPEF_FILE=$(VIEWS_DIR)/cfr_$$corner.spef MODEL_FILE=$(VIEWS_DIR)/cfr_$$corner.lib \
	  $(VIEWS_RUN) flow/views/write_timing.tcl > $(VIEWS_WORK)/timing_$$corner.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/timing_$$corner.log; exit 1; }; \
	done
	@for mode in func shift; do \
	  echo "views: constraints, $$mode"; \
	  ODB_FILE=$(VIEWS_SOURCE)/6_final.odb LIB_FILES="$(VIEWS_SLOW_LIBS)" SPEF_FILE=$(VIEWS_DIR)/cfr_ss.spef \
	  SDC_FILE=constraints/cfr_$$mode.sdc OUTPUT_SDC_FILE=$(VIEWS_DIR)/cfr_$$mode.sdc \
	  $(VIEWS_RUN) flow/views/write_constraints.tcl > $(VIEWS_WORK)/constraints_$$mode.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/constraints_$$mode.log; exit 1; }; \
	done
	@$(MAKE) --no-print-directory views-compare
	@$(MAKE) --no-print-directory views-readback

# Port slack of each timing model, alone, against the routed block's own at the same corner
views-compare:
	@test -f $(VIEWS_SOURCE)/6_final.odb || { echo "views: FAIL no $(VIEWS_SOURCE)/6_final.odb"; exit 1; }
	@mkdir -p $(VIEWS_WORK)
	@rm -f $(VIEWS_DIR)/model_compare.txt
	@for corner in $(VIEWS_CORNERS); do \
	  libs="$(VIEWS_SLOW_LIBS)"; cells="$(SLOW_LIB_FILES)"; \
	  [ $$corner = ff ] && { libs="$(VIEWS_FAST_LIBS)"; cells="$(FAST_LIB_FILES)"; }; \
	  test -f $(VIEWS_DIR)/cfr_$$corner.spef || { echo "views: FAIL no $(VIEWS_DIR)/cfr_$$corner.spef"; exit 1; }; \
	  echo "views: port slack of the block and of its model, $$corner"; \
	  ODB_FILE=$(VIEWS_SOURCE)/6_final.odb SPEF_FILE=$(VIEWS_DIR)/cfr_$$corner.spef LIB_FILES="$$libs" \
	  SDC_FILE=constraints/cfr_func.sdc SLACKS_FILE=$(VIEWS_WORK)/block_$$corner.tsv WRITTEN_SDC_FILE=$(VIEWS_WORK)/block_$$corner.sdc \
	  $(VIEWS_RUN) flow/views/port_slack.tcl > $(VIEWS_WORK)/block_$$corner.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/block_$$corner.log; exit 1; }; \
	  python3 flow/views/compare_model.py prepare --model $(VIEWS_DIR)/cfr_$$corner.lib --flat $(VIEWS_WORK)/block_$$corner.tsv \
	    --flat-sdc $(VIEWS_WORK)/block_$$corner.sdc --wrapper $(VIEWS_WORK)/model_$$corner.v --sdc $(VIEWS_WORK)/model_$$corner.sdc \
	    || exit 1; \
	  NETLIST_FILE=$(VIEWS_WORK)/model_$$corner.v TOP=cfr_model LIB_FILES="$$cells $(VIEWS_DIR)/cfr_$$corner.lib" \
	  SDC_FILE=$(VIEWS_WORK)/model_$$corner.sdc SLACKS_FILE=$(VIEWS_WORK)/model_$$corner.tsv \
	  $(VIEWS_RUN) flow/views/port_slack.tcl > $(VIEWS_WORK)/model_$$corner.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/model_$$corner.log; exit 1; }; \
	done
	python3 flow/views/compare_model.py table --source $(VIEWS_SOURCE)/6_final.odb \
	  $(foreach corner,$(VIEWS_CORNERS),--corner $(corner),$(VIEWS_DIR)/cfr_$(corner).lib,$(VIEWS_WORK)/block_$(corner).tsv,$(VIEWS_WORK)/model_$(corner).tsv) \
	  --out $(VIEWS_DIR)/model_compare.txt

# The written mode constraints read back on the layout at SS, where they were written, and each
# timing model timed again in OpenSTA. Each pair must give every port the same slack.
VIEWS_STA = sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit

.PHONY: views-readback
views-readback:
	@test -f $(VIEWS_SOURCE)/6_final.odb || { echo "views: FAIL no $(VIEWS_SOURCE)/6_final.odb"; exit 1; }
	@rm -f $(VIEWS_DIR)/readback.txt
	@for mode in func shift; do \
	  test -f $(VIEWS_DIR)/cfr_$$mode.sdc || { echo "views: FAIL no $(VIEWS_DIR)/cfr_$$mode.sdc"; exit 1; }; \
	  echo "views: $$mode constraints read back at SS"; \
	  for version in source written; do \
	    sdc=constraints/cfr_$$mode.sdc; [ $$version = written ] && sdc=$(VIEWS_DIR)/cfr_$$mode.sdc; \
	    ODB_FILE=$(VIEWS_SOURCE)/6_final.odb SPEF_FILE=$(VIEWS_DIR)/cfr_ss.spef LIB_FILES="$(VIEWS_SLOW_LIBS)" \
	    SDC_FILE=$$sdc SLACKS_FILE=$(VIEWS_WORK)/readback_$${mode}_$$version.tsv \
	    $(VIEWS_RUN) flow/views/port_slack.tcl > $(VIEWS_WORK)/readback_$${mode}_$$version.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/readback_$${mode}_$$version.log; exit 1; }; \
	  done; \
	  python3 flow/views/compare_model.py agree --label "$$mode constraints at SS, written against source" \
	    --expected $(VIEWS_WORK)/readback_$${mode}_source.tsv --actual $(VIEWS_WORK)/readback_$${mode}_written.tsv \
	    --out $(VIEWS_DIR)/readback.txt || exit 1; \
	done
	@for corner in $(VIEWS_CORNERS); do \
	  cells="$(SLOW_LIB_FILES)"; [ $$corner = ff ] && cells="$(FAST_LIB_FILES)"; \
	  for file in model_$$corner.v model_$$corner.sdc model_$$corner.tsv; do \
	    test -f $(VIEWS_WORK)/$$file || { echo "views: FAIL no $(VIEWS_WORK)/$$file"; exit 1; }; \
	  done; \
	  echo "views: $$corner model timed in OpenSTA"; \
	  NETLIST_FILE=$(VIEWS_WORK)/model_$$corner.v TOP=cfr_model LIB_FILES="$$cells $(VIEWS_DIR)/cfr_$$corner.lib" \
	  SDC_FILE=$(VIEWS_WORK)/model_$$corner.sdc SLACKS_FILE=$(VIEWS_WORK)/model_$${corner}_opensta.tsv \
	  $(VIEWS_STA) flow/views/port_slack.tcl > $(VIEWS_WORK)/model_$${corner}_opensta.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/model_$${corner}_opensta.log; exit 1; }; \
	  python3 flow/views/compare_model.py agree --label "$$corner model, OpenSTA against the router's timer" \
	    --expected $(VIEWS_WORK)/model_$$corner.tsv --actual $(VIEWS_WORK)/model_$${corner}_opensta.tsv \
	    --out $(VIEWS_DIR)/readback.txt || exit 1; \
	done

# FLOORPLAN PICTURE
# The README's picture of the routed layout, with cells coloured by unit. The DEF is read as it
# stands, so that no stage of the layout runs again.
FLOORPLAN_PICTURE ?= doc/images/cfr_floorplan.png

.PHONY: floorplan-picture
floorplan-picture:
	@test -f $(RESULTS)/6_final.def || { echo "floorplan picture: FAIL no $(RESULTS)/6_final.def"; exit 1; }
	python3 flow/floorplan_picture.py --def $(RESULTS)/6_final.def \
	  $(foreach lef,$(CELL_LEF_FILES) $(MACRO_LEF_FILES),--lef $(lef)) --out $(FLOORPLAN_PICTURE)

# FUNCTIONAL ECO
# The released RTL, bench, model and flow stay as they are, so that the targets above still
# rebuild its layout. A change is a set of patches in eco/, applied to a copy of those sources,
# and a scripted ECO on the release's routed database. The settings of the change stand in
# flow/settings/eco_change.mk, and its sign-off configuration in signoff/ with a [frozen] table.

$(ECO_DIR)/stamps/source: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_SOURCE_FILES) flow/eco/source_json.py

$(ECO_DESIGN_JSON): $(ECO_DIR)/stamps/source
	@test -n "$(ECO_PATCHES)" || { echo "eco source: FAIL no patch in eco/"; exit 1; }
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb model design.json $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco source: $$patch"; patch -p1 -s --batch --forward -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	@python3 flow/eco/source_json.py --copy $(ECO_SOURCE)

eco-source: $(ECO_DESIGN_JSON)

# The changed RTL is synthesized by the same script and settings, in the release's synthesis floorplan.
# Only the patches named *_rtl.patch touch the RTL, so a change of the bench or model starts no synthesis.
$(ECO_DIR)/stamps/synth: FORCE
	@$(STAMP) $@ --value "$(SYNTH_VERSION)" --value "$(SYNTH_EFFORT)" $(ECO_RTL_PATCHES) design.json $(wildcard rtl/*.sv) \
	  flow/settings/synth.mk tools/synth.tcl tools/tools.mk constraints/cfr_func.sdc flow/platform.mk flow/macros.mk \
	  flow/settings/ports.mk flow/scripts/port_padding.tcl

$(ECO_DIR)/synth.done: $(ECO_DIR)/stamps/synth $(SYNTH_FLOORPLAN_DEF) | $(ECO_DESIGN_JSON)
	@mkdir -p $(ECO_DIR)/logs
	@echo "eco synthesis: $(ECO_DIR)/logs/synth.log"
	@$(SYNTH_ENV) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_FLOORPLAN_DEF=$(SYNTH_FLOORPLAN_DEF) \
	  SYNTH_NETLIST=$(ECO_DIR)/synth.new.v SYNTH_REPORTS=$(ECO_DIR)/reports/synth \
	  $(SYNTHESIZE) > $(ECO_DIR)/logs/synth.log 2>&1 || (tail -20 $(ECO_DIR)/logs/synth.log; exit 1)
	@! grep -n "$(SYNTH_UNMATCHED)" $(ECO_DIR)/logs/synth.log || { echo "eco synthesis: a constraint names nothing"; exit 1; }
	@cmp -s $(ECO_DIR)/synth.new.v $(ECO_DIR)/synth.v || mv $(ECO_DIR)/synth.new.v $(ECO_DIR)/synth.v
	@rm -f $(ECO_DIR)/synth.new.v
	@tail -4 $(ECO_DIR)/reports/synth/synth_units.txt
	@touch $@

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.done
	@:

eco-synth: $(ECO_DIR)/synth.v

.PHONY: eco-source eco-synth

# ECO LAYOUT
# Each stage saves its database, and runs again when the digest of its inputs changes.
include flow/settings/eco_change.mk
include flow/settings/eco_spares.mk
ECO_BUILD = build/cfr_eco
ECO_RESULTS = $(ECO_BUILD)/results
ECO_LOGS = $(ECO_BUILD)/logs
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  BUILD_DIR=$(ECO_BUILD) WORK_HOME=$(ECO_BUILD) RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_LOGS) \
  REPORTS_DIR=$(ECO_REPORTS) OBJECTS_DIR=$(ECO_BUILD)/objects NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"
ECO_RUN = $(OPENROAD_EXE) -threads $(NUM_CORES) -exit
ECO_FILL_CELLS = $(shell $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk print-FILL_CELLS 2>/dev/null | sed -n 's/^FILL_CELLS: //p')
ECO_LEFS = $(foreach lef,$(CELL_LEF_FILES) $(MACRO_LEF_FILES),--lef $(lef))

# Our own checks read the ECO's layout through the release targets with BUILD_DIR set to the ECO's
# folder, where these rules would stand in their way.
ifneq ($(BUILD_DIR),$(ECO_BUILD))
$(ECO_STAMPS)/cells: FORCE
	@$(STAMP) $@ --value "$(ECO_CHANGED)" --value "$(ECO_REBUILD)" --value="$(ECO_REBUILD_CHECKS)" flow/eco/eco_cells.py

$(ECO_STAMPS)/netlist: FORCE
	@$(STAMP) $@ --value "$(ECO_READ_OR)" --value "$(ECO_ERROR_AND)" flow/eco/eco_netlist.tcl

$(ECO_STAMPS)/place: FORCE
	@$(STAMP) $@ --value "$(CLOCK_LEAF_NEW_LOADS)" flow/eco/eco_place.tcl flow/eco/fill.tcl

# A missing planner, stage script or settings file stops the stage here
$(ECO_STAMPS)/spares: FORCE
	@$(STAMP) $@ flow/settings/eco_spares.mk flow/eco/spare_islands.py flow/eco/eco_spares.tcl flow/eco/fill.tcl

$(ECO_STAMPS)/route: FORCE
	@$(STAMP) $@ flow/eco/eco_route.tcl

$(ECO_STAMPS)/repair: FORCE
	@$(STAMP) $@ --value "$(ECO_REPAIR_SETUP_MARGIN)" tools/eco_repair.tcl flow/eco/fill.tcl

# The new cells and the rebuilt cones, as edits of the release's routed database, with the
# start cells that the rebuilt cones leave without loads
$(ECO_DIR)/edits.tcl: $(ECO_DIR)/synth.v $(RESULTS)/6_final.gds $(ECO_STAMPS)/cells
	@mkdir -p $(ECO_LOGS)
	python3 flow/eco/eco_cells.py --netlist $(ECO_DIR)/synth.v --start-def $(RESULTS)/6_final.def $(ECO_LEFS) \
	  $(foreach pattern,$(ECO_CHANGED),--changed '$(pattern)') $(foreach pattern,$(ECO_REBUILD),--rebuild '$(pattern)') \
	  $(ECO_REBUILD_CHECKS) --edits $@ --registers $(ECO_DIR)/new_registers.txt --cells $(ECO_DIR)/new_cells.txt \
	  --swept $(ECO_DIR)/swept_cells.txt

$(ECO_RESULTS)/eco_1_netlist.odb: $(ECO_DIR)/edits.tcl $(ECO_STAMPS)/netlist
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	@echo "eco netlist: $(ECO_LOGS)/eco_1_netlist.log"
	@START_ODB=$(RESULTS)/6_final.odb EDITS_FILE=$(ECO_DIR)/edits.tcl OUTPUT_ODB=$@ REWIRED_NETS_FILE=$(ECO_REPORTS)/rewired_nets.txt \
	  $(ECO_RUN) flow/eco/eco_netlist.tcl > $(ECO_LOGS)/eco_1_netlist.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_1_netlist.log; exit 1; }
	@grep "^eco netlist:" $(ECO_LOGS)/eco_1_netlist.log

# With no new register the scan chains pass through unchanged
$(ECO_RESULTS)/eco_2_place.odb: $(ECO_RESULTS)/eco_1_netlist.odb $(ECO_STAMPS)/place
	@echo "eco place: $(ECO_LOGS)/eco_2_place.log"
	@INPUT_ODB=$< OUTPUT_ODB=$@ REGISTERS_FILE=$(ECO_DIR)/new_registers.txt FILL_CELLS="$(ECO_FILL_CELLS)" \
	  SCAN_CHAINS_IN=$(RESULTS)/scan_chains.txt SCAN_CHAINS_OUT=$(ECO_RESULTS)/eco_2_scan_chains.txt \
	  REMOVED_FILL_FILE=$(ECO_REPORTS)/removed_fill.txt TOUCHED_NETS_FILE=$(ECO_REPORTS)/touched_nets.txt \
	  REWIRED_NETS_FILE=$(ECO_REPORTS)/rewired_nets.txt \
	  $(ECO_RUN) flow/eco/eco_place.tcl > $(ECO_LOGS)/eco_2_place.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_2_place.log; exit 1; }
	@grep "^eco place:" $(ECO_LOGS)/eco_2_place.log

$(ECO_RESULTS)/eco_2_place.def: $(ECO_RESULTS)/eco_2_place.odb
	@ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit flow/scripts/write_def.tcl > $(ECO_LOGS)/eco_2_place_def.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/eco_2_place_def.log; exit 1; }

$(ECO_DIR)/islands.tsv: $(ECO_RESULTS)/eco_2_place.def $(ECO_STAMPS)/spares
	@echo "eco spare islands: $(ECO_LOGS)/spare_islands.log"
	@python3 flow/eco/spare_islands.py --def $< $(ECO_LEFS) --out $@ > $(ECO_LOGS)/spare_islands.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/spare_islands.log; exit 1; }

$(ECO_RESULTS)/eco_3_spares.odb: $(ECO_RESULTS)/eco_2_place.odb $(ECO_DIR)/islands.tsv $(ECO_STAMPS)/spares
	@echo "eco spares: $(ECO_LOGS)/eco_3_spares.log"
	@INPUT_ODB=$< OUTPUT_ODB=$@ ISLANDS_FILE=$(ECO_DIR)/islands.tsv \
	  SCAN_CHAINS_IN=$(ECO_RESULTS)/eco_2_scan_chains.txt SCAN_CHAINS_OUT=$(ECO_RESULTS)/scan_chains.txt \
	  SPARES_FILE=$(ECO_REPORTS)/spares.tsv ENDPOINTS_FILE=$(ECO_REPORTS)/spare_endpoints.txt \
	  REMOVED_FILL_FILE=$(ECO_REPORTS)/spares_removed_fill.txt FILL_CELLS="$(ECO_FILL_CELLS)" \
	  $(ECO_RUN) flow/eco/eco_spares.tcl > $(ECO_LOGS)/eco_3_spares.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_3_spares.log; exit 1; }
	@test -f $@ || { echo "eco spares: no $@"; exit 1; }
	@grep "^eco spares:" $(ECO_LOGS)/eco_3_spares.log

$(ECO_RESULTS)/eco_4_route.odb: $(ECO_RESULTS)/eco_3_spares.odb $(ECO_STAMPS)/route
	@echo "eco route: $(ECO_LOGS)/eco_4_route.log"
	@INPUT_ODB=$< OUTPUT_ODB=$@ DRC_FILE=$(ECO_REPORTS)/eco_4_route_drc.rpt FASTROUTE_TCL=$(FLOW_HOME)/platforms/asap7/fastroute.tcl \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=M4 \
	  $(ECO_RUN) flow/eco/eco_route.tcl > $(ECO_LOGS)/eco_4_route.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_4_route.log; exit 1; }
	@grep "^eco route:" $(ECO_LOGS)/eco_4_route.log

$(ECO_STAMPS)/spare_clocks: FORCE
	@$(STAMP) $@ flow/settings/eco_spares.mk flow/eco/eco_spare_clocks.tcl

# The spare flops' clocks are measured on the routed layout's extraction and put right there
$(ECO_RESULTS)/eco_4_spare_clocks.odb: $(ECO_RESULTS)/eco_4_route.odb $(ECO_STAMPS)/spare_clocks
	@echo "eco spare clocks: $(ECO_LOGS)/eco_4_spare_clocks.log, $(ECO_REPORTS)/eco_4_spare_clocks.tsv"
	@INPUT_ODB=$< OUTPUT_ODB=$@ SPEF_FILE=$(ECO_RESULTS)/eco_4_spare_clocks.spef REPORT_FILE=$(ECO_REPORTS)/eco_4_spare_clocks.tsv \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules DRC_FILE=$(ECO_REPORTS)/eco_4_spare_clocks_drc.rpt \
	  FASTROUTE_TCL=$(FLOW_HOME)/platforms/asap7/fastroute.tcl \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=M4 \
	  $(ECO_RUN) flow/eco/eco_spare_clocks.tcl > $(ECO_LOGS)/eco_4_spare_clocks.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_4_spare_clocks.log; exit 1; }
	@grep "^eco spare clocks:" $(ECO_LOGS)/eco_4_spare_clocks.log

# The repair times the paths through the ECO's own cells and into the spares' scan pins
$(ECO_RESULTS)/eco_5_repair.odb: $(ECO_RESULTS)/eco_4_spare_clocks.odb $(ECO_STAMPS)/repair
	@echo "eco repair: $(ECO_LOGS)/eco_5_repair.log, $(ECO_REPORTS)/eco_5_repair.rpt"
	@cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	@REGISTERS_FILE=$(ECO_DIR)/new_registers.txt REMOVED_FILL_FILE=$(ECO_REPORTS)/removed_fill.txt \
	  ENDPOINTS_FILE=$(ECO_REPORTS)/spare_endpoints.txt INPUT_STAGE=eco_4_spare_clocks OUTPUT_STAGE=eco_5_repair \
	  $(ECO_FLOW) run RUN_SCRIPT=tools/eco_repair.tcl RUN_LOG_NAME_STEM=eco_5_repair > /dev/null || { tail -20 $(ECO_LOGS)/eco_5_repair.log; exit 1; }
	@test -f $@ || { echo "eco repair: no $@"; exit 1; }
	@head -8 $(ECO_REPORTS)/eco_5_repair.rpt

# The islands' tie nets that the router laid above M5 are routed again below it, in a scratch
# session from the DEF that holds every other net, so that a metal-only change can cut them
$(ECO_STAMPS)/ties: FORCE
	@$(STAMP) $@ --value "$(SPARE_TIE_NET_PATTERN)" --value "$(SPARE_TIE_TOP_LAYER)" --value "$(METAL_FROZEN_LAYERS)" \
	  flow/eco/eco_tie_route.tcl flow/metal/held_route.tcl flow/metal/splice.py flow/metal/metal_database.tcl

$(ECO_RESULTS)/eco_5_repair.def: $(ECO_RESULTS)/eco_5_repair.odb
	@ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit flow/scripts/write_def.tcl > $(ECO_LOGS)/eco_5_repair_def.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/eco_5_repair_def.log; exit 1; }

$(ECO_RESULTS)/eco_6_ties.odb: $(ECO_RESULTS)/eco_5_repair.def $(ECO_STAMPS)/ties
	@echo "eco tie route: $(ECO_LOGS)/eco_6_ties.log"
	@mkdir -p $(ECO_BUILD)/ties
	@rm -f $@ $(ECO_BUILD)/ties/routed.def $(ECO_BUILD)/ties/spliced.def
	@LEF_FILES="$(CELL_LEF_FILES) $(MACRO_LEF_FILES)" BASE_DEF=$< PATCHED_DEF=$(ECO_BUILD)/ties/patched.def \
	  ROUTED_DEF=$(ECO_BUILD)/ties/routed.def CHANGED_NETS_FILE=$(ECO_BUILD)/ties/changed_nets.txt \
	  DRC_FILE=$(ECO_REPORTS)/eco_6_ties_drc.rpt MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) TIE_TOP_LAYER=$(SPARE_TIE_TOP_LAYER) \
	  HELD_LAYERS="$(METAL_FROZEN_LAYERS)" TIE_NET_PATTERN='$(SPARE_TIE_NET_PATTERN)' \
	  $(ECO_RUN) flow/eco/eco_tie_route.tcl > $(ECO_LOGS)/eco_6_ties.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_6_ties.log; exit 1; }
	@grep "^eco tie route:" $(ECO_LOGS)/eco_6_ties.log
	@if [ -s $(ECO_BUILD)/ties/changed_nets.txt ]; then \
	  python3 flow/metal/splice.py --base $< --patched $(ECO_BUILD)/ties/patched.def --routed $(ECO_BUILD)/ties/routed.def \
	    --changed $(ECO_BUILD)/ties/changed_nets.txt --drc $(ECO_REPORTS)/eco_6_ties_drc.rpt \
	    --max-rerouted $$(grep -c . $(ECO_BUILD)/ties/changed_nets.txt) --out $(ECO_BUILD)/ties/spliced.def \
	    --report $(ECO_REPORTS)/eco_6_ties_nets.txt || exit 1; \
	else \
	  cp $< $(ECO_BUILD)/ties/spliced.def; \
	fi
	@LEF_FILES="$(CELL_LEF_FILES) $(MACRO_LEF_FILES)" DEF_FILE=$(ECO_BUILD)/ties/spliced.def OUTPUT_ODB=$@ \
	  $(ECO_RUN) flow/metal/metal_database.tcl > $(ECO_LOGS)/eco_6_ties_database.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/eco_6_ties_database.log; exit 1; }

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/eco_6_ties.odb
	@cp $< $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb $(STAMPS)/final
	@echo "eco final: $(ECO_LOGS)"
	@$(ECO_FLOW) do-finish do-gds

# SYNTHESIZED NETLIST OF THE ECO
# A new synthesis of the changed RTL restructures units that the change does not touch, and
# sign-off's proof of the routed netlist against it leaves arithmetic registers undecided. Sign-off
# therefore proves the routed netlist against the base layout's synthesized netlist with the ECO's
# functional edits and its spares, and the changed RTL against the routed netlist (its rtl check,
# and eco-equivalence through the new synthesis).
$(ECO_DIR)/synth_start.def: $(BUILD_DIR)/synth.v
	@mkdir -p $(ECO_LOGS)
	@LEF_FILES="$(CELL_LEF_FILES) $(MACRO_LEF_FILES)" NETLIST_FILE=$< DESIGN_NAME=cfr DEF_FILE=$@ \
	  $(ECO_RUN) flow/eco/netlist_def.tcl > $(ECO_LOGS)/synth_start_def.log 2>&1 || { tail -20 $(ECO_LOGS)/synth_start_def.log; exit 1; }

$(ECO_DIR)/synth_edits.tcl: $(ECO_DIR)/synth.v $(ECO_DIR)/synth_start.def $(ECO_STAMPS)/cells
	python3 flow/eco/eco_cells.py --netlist $(ECO_DIR)/synth.v --start-def $(ECO_DIR)/synth_start.def $(ECO_LEFS) \
	  $(foreach pattern,$(ECO_CHANGED),--changed '$(pattern)') $(foreach pattern,$(ECO_REBUILD),--rebuild '$(pattern)') \
	  $(ECO_REBUILD_CHECKS) --edits $@ --registers $(ECO_DIR)/synth_new_registers.txt --cells $(ECO_DIR)/synth_new_cells.txt \
	  --swept $(ECO_DIR)/synth_swept_cells.txt
	@cut -f1 $(ECO_DIR)/synth_swept_cells.txt > $(ECO_DIR)/synth_swept_names.txt
	@cut -f1 $(ECO_DIR)/swept_cells.txt | cmp -s - $(ECO_DIR)/synth_swept_names.txt \
	  || { echo "eco synth netlist: FAIL the netlist and the layout sweep different cells"; exit 1; }

$(ECO_RESULTS)/spare_edits.tcl: $(ECO_RESULTS)/6_final.gds flow/eco/spare_netlist.py
	python3 flow/eco/spare_netlist.py --def $(ECO_RESULTS)/6_final.def --edits $@

$(ECO_RESULTS)/eco_synth.v: $(ECO_DIR)/synth_edits.tcl $(ECO_RESULTS)/spare_edits.tcl flow/eco/eco_synth_netlist.tcl
	@LEF_FILES="$(CELL_LEF_FILES) $(MACRO_LEF_FILES)" NETLIST_FILE=$(BUILD_DIR)/synth.v DESIGN_NAME=cfr \
	  EDITS_FILE=$(ECO_DIR)/synth_edits.tcl SPARE_EDITS_FILE=$(ECO_RESULTS)/spare_edits.tcl OUTPUT_NETLIST=$@ \
	  $(ECO_RUN) flow/eco/eco_synth_netlist.tcl > $(ECO_LOGS)/eco_synth_netlist.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_synth_netlist.log; exit 1; }
	@grep "^eco synth netlist:" $(ECO_LOGS)/eco_synth_netlist.log

# The changed RTL's own synthesis with the layout's spares, which drive nothing there, for the
# second step of eco-equivalence
$(ECO_RESULTS)/synth_spares.v: $(ECO_DIR)/synth.v $(ECO_RESULTS)/spare_edits.tcl flow/eco/eco_synth_netlist.tcl
	@LEF_FILES="$(CELL_LEF_FILES) $(MACRO_LEF_FILES)" NETLIST_FILE=$(ECO_DIR)/synth.v DESIGN_NAME=cfr EDITS_FILE= \
	  SPARE_EDITS_FILE=$(ECO_RESULTS)/spare_edits.tcl OUTPUT_NETLIST=$@ \
	  $(ECO_RUN) flow/eco/eco_synth_netlist.tcl > $(ECO_LOGS)/synth_spares.log 2>&1 || { tail -20 $(ECO_LOGS)/synth_spares.log; exit 1; }
	@grep "^eco synth netlist:" $(ECO_LOGS)/synth_spares.log

eco-synth-netlist: $(ECO_RESULTS)/eco_synth.v
eco-edits: $(ECO_DIR)/edits.tcl
eco-netlist: $(ECO_RESULTS)/eco_1_netlist.odb
eco-place: $(ECO_RESULTS)/eco_2_place.odb
eco-spares: $(ECO_RESULTS)/eco_3_spares.odb
eco-route: $(ECO_RESULTS)/eco_4_route.odb
eco-spare-clocks: $(ECO_RESULTS)/eco_4_spare_clocks.odb
eco-repair: $(ECO_RESULTS)/eco_5_repair.odb
eco-ties: $(ECO_RESULTS)/eco_6_ties.odb
eco-final: $(ECO_RESULTS)/6_final.gds
endif

.PHONY: eco-edits eco-netlist eco-place eco-spares eco-route eco-spare-clocks eco-repair eco-ties eco-final eco-synth-netlist

# OUR OWN CHECKS ON THE ECO
# The release's checks on the ECO's final layout, read as it stands. The stage margin check does
# not apply, since the ECO has no synthesis, placement, tree or global route stage of its own.
ECO_CHECK = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD) -o $(ECO_RESULTS)/6_final.gds -o $(ECO_RESULTS)/5_route.odb

.PHONY: eco-own-checks eco-checks eco-equivalence eco-views
eco-own-checks: $(ECO_RESULTS)/6_final.gds
	@status=0; \
	for check in check-floorplan-final check-route check-layout check-slack check-vt macro-hold clock-tree rc-check; do \
	  echo "eco own checks: $$check"; \
	  $(ECO_CHECK) $$check ROUTE_DRC_REPORT=$(ECO_REPORTS)/eco_5_repair_drc.rpt STOPPED_CLOCK_PATTERN='spare_*_flop_*' || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	$(MAKE) --no-print-directory power-table POWER_SIGNOFF=build/signoff/cfr_eco POWER_DEF=$(ECO_RESULTS)/6_final.def \
	  POWER_TABLE=$(ECO_REPORTS)/power_table.rst || status=1; \
	$(MAKE) --no-print-directory spare-report || status=1; \
	$(MAKE) --no-print-directory spare-shift || status=1; \
	$(ECO_CHECK) reset-sim-netlist NETLIST=$(ECO_RESULTS)/6_final.v || status=1; \
	$(ECO_CHECK) scan-sim-netlist NETLIST=$(ECO_RESULTS)/6_final.v SCAN_CHAINS=$(ECO_RESULTS)/scan_chains.txt || status=1; \
	exit $$status

# The checks that CI runs on the ECO's layout
eco-checks: $(ECO_RESULTS)/6_final.gds
	@status=0; \
	for check in check-floorplan-final check-route check-layout check-slack; do \
	  echo "eco checks: $$check"; \
	  $(ECO_CHECK) $$check ROUTE_DRC_REPORT=$(ECO_REPORTS)/eco_5_repair_drc.rpt || status=1; \
	done; \
	exit $$status

eco-views: $(ECO_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory views VIEWS_SOURCE=$(ECO_RESULTS) VIEWS_DIR=build/views_eco

include tools/eco_equivalence.mk

# SPARE CELLS
# Reach, mix and power of the spare cells on the ECO's final layout, with sign-off's
# per-instance power of the same layout, and the spare flops' clock arrival at SS against their
# neighbours', taken as in shift mode.
include flow/settings/eco_spares_report.mk
SPARE_SIGNOFF ?= build/signoff/cfr_eco
SPARE_ARRIVALS = $(ECO_REPORTS)/spare_arrivals.tsv
SPARE_REPORT_FILE = $(ECO_REPORTS)/spare_report.rst
SPARE_MAP ?= doc/images/cfr_spares.png

.PHONY: spare-arrivals spare-report spare-map
spare-arrivals:
	@test -f $(ECO_RESULTS)/6_final.odb || { echo "spare clock: FAIL no $(ECO_RESULTS)/6_final.odb"; exit 1; }
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@ODB_FILE=$(ECO_RESULTS)/6_final.odb SPEF_FILE=$(ECO_RESULTS)/6_final.spef SDC_FILE=constraints/cfr_func.sdc \
	  LIB_FILES="$(SLOW_LIB_FILES) $(MACRO_LIB_FILES)" CORNER=slow RADIUS_UM=$(SPARE_REPORT_RADIUS_UM) \
	  ARRIVALS_FILE=$(SPARE_ARRIVALS) \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/eco/spare_clock.tcl > $(ECO_LOGS)/spare_clock.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/spare_clock.log; exit 1; }
	@grep "^spare clock:" $(ECO_LOGS)/spare_clock.log

spare-report: spare-arrivals
	python3 flow/eco/spare_report.py --def $(ECO_RESULTS)/6_final.def $(ECO_LEFS) --signoff $(SPARE_SIGNOFF) \
	  --arrivals $(SPARE_ARRIVALS) --settings flow/settings/eco_spares_report.mk \
	  --out $(SPARE_REPORT_FILE) --table $(SPARE_REPORT_FILE:.rst=.tsv)

spare-map:
	@test -f $(ECO_RESULTS)/6_final.def || { echo "floorplan picture: FAIL no $(ECO_RESULTS)/6_final.def"; exit 1; }
	python3 flow/floorplan_picture.py --def $(ECO_RESULTS)/6_final.def $(ECO_LEFS) --spares --out $(SPARE_MAP)
include flow/metal/metal.mk

# SPARE SCAN INPUTS IN SHIFT
# Sign-off's timer takes the spare clock gates as closed in shift (signoff/pending), so this times
# every spare flop's scan input, and that of each start flop after a run of spare flops, at SS and
# FF in the shift mode, a corner a session. The planted case reads the functional mode's
# constraints, in which the spare flops take no clock, and must fail.
SPARE_SHIFT_SOURCE ?= $(ECO_RESULTS)
SPARE_SHIFT_SDC ?= constraints/cfr_shift.sdc
SPARE_SHIFT_DIR ?= $(ECO_REPORTS)

.PHONY: spare-shift spare-shift-fault
spare-shift:
	@test -f $(SPARE_SHIFT_SOURCE)/6_final.odb || { echo "spare shift: FAIL no $(SPARE_SHIFT_SOURCE)/6_final.odb"; exit 1; }
	@mkdir -p $(SPARE_SHIFT_DIR)
	@for corner in slow fast; do \
	  libs="$(SLOW_LIB_FILES) $(MACRO_LIB_FILES)"; [ $$corner = fast ] && libs="$(FAST_LIB_FILES) $(MACRO_LIB_FILES)"; \
	  ODB_FILE=$(SPARE_SHIFT_SOURCE)/6_final.odb SPEF_FILE=$(SPARE_SHIFT_SOURCE)/6_final.spef SDC_FILE=$(SPARE_SHIFT_SDC) \
	  LIB_FILES="$$libs" CORNER=$$corner CHAINS_FILE=$(SPARE_SHIFT_SOURCE)/scan_chains.txt TABLE_FILE=$(SPARE_SHIFT_DIR)/spare_shift_$$corner.tsv \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/eco/spare_shift.tcl > $(SPARE_SHIFT_DIR)/spare_shift_$$corner.log 2>&1; \
	  status=$$?; grep "^spare shift:" $(SPARE_SHIFT_DIR)/spare_shift_$$corner.log \
	    || { tail -5 $(SPARE_SHIFT_DIR)/spare_shift_$$corner.log; exit 1; }; \
	  test $$status = 0 || exit 1; \
	done

spare-shift-fault:
	@mkdir -p build/checks/spare_shift_func
	@$(MAKE) --no-print-directory spare-shift SPARE_SHIFT_SDC=constraints/cfr_func.sdc SPARE_SHIFT_DIR=build/checks/spare_shift_func \
	  > build/checks/spare_shift_func.txt 2>&1; status=$$?; tail -3 build/checks/spare_shift_func.txt; \
	  test $$status != 0 && grep -q "lack a timed path" build/checks/spare_shift_func.txt \
	  && echo "spare shift: PASS the functional constraints fail"
