# METAL-ONLY CHANGE
# A change list of spare and tie connections on a released routed layout. Only the changed nets
# are routed, and every other wire, the cells and the layers above M5 stay as in the base release.
# Each change has a settings file that names its change list, its base release, its build folder,
# the bound on its rerouted nets and the sign-off configuration that must repeat that bound.
METAL_SETTINGS ?= eco/rehearsal/revision_02.mk
include $(METAL_SETTINGS)

METAL_RESULTS = $(METAL_BUILD)/results
METAL_LOGS = $(METAL_BUILD)/logs
METAL_REPORTS = $(METAL_BUILD)/reports
METAL_WORK = $(METAL_BUILD)/metal
METAL_THREADS ?= 4
METAL_RUN = $(OPENROAD_EXE) -threads $(METAL_THREADS) -exit
METAL_LEF_FILES = $(CELL_LEF_FILES) $(MACRO_LEF_FILES)
METAL_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  BUILD_DIR=$(METAL_BUILD) WORK_HOME=$(METAL_BUILD) RESULTS_DIR=$(METAL_RESULTS) LOG_DIR=$(METAL_LOGS) \
  REPORTS_DIR=$(METAL_REPORTS) OBJECTS_DIR=$(METAL_BUILD)/objects NUM_CORES=$(METAL_THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)"

# New wires stay on M5 and below. The layers above are those that sign-off's frozen check holds.
METAL_TOP_LAYER = M5
METAL_FROZEN_LAYERS = M6 M7 M8 M9 V5 V6 V7 V8 V9
METAL_TIMING_CORNERS = slow fast

.PHONY: metal metal-timing metal-upper-layers

$(METAL_WORK)/stamps/changes: FORCE
	@$(STAMP) $@ $(METAL_CHANGES) flow/metal/change_list.py

$(METAL_WORK)/stamps/route: FORCE
	@$(STAMP) $@ --value "$(METAL_BASE)" --value "$(METAL_TOP_LAYER)" --value "$(MIN_ROUTING_LAYER)" --value "$(METAL_FROZEN_LAYERS)" \
	  --value "$(METAL_MAX_REROUTED_NETS)" --value "$(METAL_SIGNOFF_CONFIG)" flow/metal/metal_route.tcl flow/metal/splice.py \
	  flow/metal/metal_database.tcl $(METAL_SIGNOFF_CONFIG) $(METAL_BASE)/6_final.def

# CHANGE LIST
# Every line is read or the stage stops
$(METAL_WORK)/edits.tsv: $(METAL_WORK)/stamps/changes
	@python3 flow/metal/change_list.py --changes $(METAL_CHANGES) --edits $@ || { rm -f $@; exit 1; }

# ROUTE
# The connections are made on the base DEF, the changed nets lose their wires and the patched DEF
# is written. The same scratch session holds every other net as special wires and routes the
# changed nets alone, whose wiring is then spliced into the patched DEF.
$(METAL_WORK)/routed.def: $(METAL_WORK)/edits.tsv $(METAL_WORK)/stamps/route
	@test -f $(METAL_BASE)/6_final.def || { echo "metal route: FAIL no $(METAL_BASE)/6_final.def"; exit 1; }
	@mkdir -p $(METAL_LOGS) $(METAL_REPORTS)
	@echo "metal route: $(METAL_LOGS)/metal_route.log"
	@rm -f $@
	@LEF_FILES="$(METAL_LEF_FILES)" BASE_DEF=$(METAL_BASE)/6_final.def EDITS_FILE=$(METAL_WORK)/edits.tsv \
	  PATCHED_DEF=$(METAL_WORK)/patched.def ROUTED_DEF=$@ CHANGED_NETS_FILE=$(METAL_WORK)/changed_nets.txt \
	  DRC_FILE=$(METAL_REPORTS)/metal_route_drc.rpt MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) METAL_TOP_LAYER=$(METAL_TOP_LAYER) \
	  FROZEN_LAYERS="$(METAL_FROZEN_LAYERS)" \
	  $(METAL_RUN) flow/metal/metal_route.tcl > $(METAL_LOGS)/metal_route.log 2>&1 || { tail -20 $(METAL_LOGS)/metal_route.log; exit 1; }
	@grep "^metal route:" $(METAL_LOGS)/metal_route.log

$(METAL_WORK)/spliced.def: $(METAL_WORK)/routed.def
	@rm -f $@
	@python3 flow/metal/splice.py --base $(METAL_BASE)/6_final.def --patched $(METAL_WORK)/patched.def --routed $< \
	  --changed $(METAL_WORK)/changed_nets.txt --drc $(METAL_REPORTS)/metal_route_drc.rpt \
	  --max-rerouted $(METAL_MAX_REROUTED_NETS) $(if $(METAL_SIGNOFF_CONFIG),--config $(METAL_SIGNOFF_CONFIG)) \
	  --out $@ --report $(METAL_REPORTS)/metal_nets.txt \
	  || { rm -f $@; exit 1; }

# DATABASE
# The spliced DEF becomes the routed database, which the flow's finishing steps take as they
# take the release's. The base release's constraints go with it.
$(METAL_RESULTS)/5_route.odb: $(METAL_WORK)/spliced.def
	@mkdir -p $(METAL_RESULTS)
	@LEF_FILES="$(METAL_LEF_FILES)" DEF_FILE=$< OUTPUT_ODB=$@ \
	  $(METAL_RUN) flow/metal/metal_database.tcl > $(METAL_LOGS)/metal_database.log 2>&1 || { tail -20 $(METAL_LOGS)/metal_database.log; exit 1; }
	@grep "^metal database:" $(METAL_LOGS)/metal_database.log
	@cp $(METAL_BASE)/6_final.sdc $(METAL_RESULTS)/5_route.sdc
	@if [ -f $(METAL_BASE)/scan_chains.txt ]; then cp $(METAL_BASE)/scan_chains.txt $(METAL_RESULTS)/scan_chains.txt; fi

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/5_route.odb $(STAMPS)/final
	@echo "metal final: $(METAL_LOGS)"
	@$(METAL_FLOW) do-finish do-gds > $(METAL_LOGS)/metal_final.log 2>&1 || { tail -20 $(METAL_LOGS)/metal_final.log; exit 1; }

# TIMING
# Paths through the changed nets, a corner a session, on the flow's extraction of the new layout.
# The flow's SDC times the scan paths too, as every stage does.
metal-timing: $(METAL_RESULTS)/6_final.gds
	@rm -f $(METAL_REPORTS)/metal_timing.tsv
	@for corner in $(METAL_TIMING_CORNERS); do \
	  libs="$(SLOW_LIB_FILES) $(MACRO_LIB_FILES)"; [ $$corner = fast ] && libs="$(FAST_LIB_FILES) $(MACRO_LIB_FILES)"; \
	  ODB_FILE=$(METAL_RESULTS)/6_final.odb SPEF_FILE=$(METAL_RESULTS)/6_final.spef SDC_FILE=constraints/cfr_func.sdc \
	  SCAN_EN_FREE=1 LIB_FILES="$$libs" CORNER=$$corner CHANGED_NETS_FILE=$(METAL_WORK)/changed_nets.txt \
	  TABLE_FILE=$(METAL_REPORTS)/metal_timing_$$corner.tsv PATHS_FILE=$(METAL_REPORTS)/metal_paths_$$corner.txt \
	  $(METAL_RUN) flow/metal/metal_timing.tcl > $(METAL_LOGS)/metal_timing_$$corner.log 2>&1; status=$$?; \
	  grep "^metal timing:" $(METAL_LOGS)/metal_timing_$$corner.log; \
	  test $$status = 0 || { tail -5 $(METAL_LOGS)/metal_timing_$$corner.log; exit 1; }; \
	  cat $(METAL_REPORTS)/metal_timing_$$corner.tsv >> $(METAL_REPORTS)/metal_timing.tsv; \
	done
	@column -t -s "$$(printf '\t')" $(METAL_REPORTS)/metal_timing.tsv

# FROZEN LAYERS
# Our own quick look at the layers above M5 ahead of sign-off's frozen check
metal-upper-layers: $(METAL_RESULTS)/6_final.gds
	python3 flow/metal/upper_layers.py --base $(METAL_BASE)/6_final.def --def $(METAL_RESULTS)/6_final.def \
	  $(foreach lef,$(METAL_LEF_FILES),--lef $(lef)) --layers "$(METAL_FROZEN_LAYERS)" --report $(METAL_REPORTS)/metal_upper_layers.txt

# NETLIST FOR THE EQUIVALENCE
# Sign-off proves the layout against the base release's own netlist for the equivalence with the
# same edits, as the base release's layout is proved, and holds the changed RTL to the layout
# with its rtl check.
$(METAL_RESULTS)/metal_synth.v: $(METAL_WORK)/edits.tsv $(METAL_BASE)/eco_synth.v flow/metal/metal_netlist.tcl
	@mkdir -p $(METAL_RESULTS) $(METAL_LOGS)
	@LEF_FILES="$(METAL_LEF_FILES)" NETLIST_FILE=$(METAL_BASE)/eco_synth.v DESIGN_NAME=cfr EDITS_FILE=$(METAL_WORK)/edits.tsv \
	  OUTPUT_NETLIST=$@ $(METAL_RUN) flow/metal/metal_netlist.tcl > $(METAL_LOGS)/metal_netlist.log 2>&1 \
	  || { tail -20 $(METAL_LOGS)/metal_netlist.log; exit 1; }
	@grep "^metal netlist:" $(METAL_LOGS)/metal_netlist.log

metal: metal-timing metal-upper-layers $(METAL_RESULTS)/metal_synth.v
	@head -2 $(METAL_REPORTS)/metal_nets.txt

# REHEARSAL
# The flow rehearsed on a scratch copy of release 1.3's database and sources, with REVISION
# 0x02. Its patch is applied on top of release 1.3's patches, and nothing of it is released.
REHEARSAL_DIR = build/rehearsal
REHEARSAL_START = build/cfr_eco/results
REHEARSAL_SOURCE = $(REHEARSAL_DIR)/source
REHEARSAL_BASE = $(REHEARSAL_DIR)/base
REHEARSAL_PATCH = eco/rehearsal/revision_02.patch
REHEARSAL_RTL_FILES = $(shell test -f $(REHEARSAL_SOURCE)/design.json && python3 flow/design_files.py $(REHEARSAL_SOURCE)/design.json)

.PHONY: rehearsal-base rehearsal-source rehearsal-synth rehearsal-changes rehearsal rehearsal-signoff rehearsal-equivalence

# Release 1.3's layout is copied as it stands, and again whenever its DEF changes, so that no
# stage of its ECO starts from here
$(REHEARSAL_BASE)/6_final.def: FORCE
	@for file in 6_final.odb 6_final.def 6_final.gds 6_final.sdc 6_final.v eco_synth.v; do \
	  test -f $(REHEARSAL_START)/$$file || { echo "rehearsal base: FAIL no $(REHEARSAL_START)/$$file (make eco-final)"; exit 1; }; \
	done
	@if ! cmp -s $(REHEARSAL_START)/6_final.def $@; then \
	  echo "rehearsal base: $(REHEARSAL_START) to $(REHEARSAL_BASE)"; \
	  mkdir -p $(REHEARSAL_BASE) && rm -f $@ && \
	  cp $(REHEARSAL_START)/6_final.odb $(REHEARSAL_START)/6_final.gds $(REHEARSAL_START)/6_final.sdc $(REHEARSAL_START)/6_final.v \
	    $(REHEARSAL_START)/eco_synth.v \
	    $(REHEARSAL_BASE)/ && \
	  if [ -f $(REHEARSAL_START)/scan_chains.txt ]; then cp $(REHEARSAL_START)/scan_chains.txt $(REHEARSAL_BASE)/; fi && \
	  cp $(REHEARSAL_START)/6_final.def $@; \
	fi

$(REHEARSAL_DIR)/stamps/source: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(REHEARSAL_PATCH) $(ECO_SOURCE_FILES) flow/eco/source_json.py

$(REHEARSAL_SOURCE)/design.json: $(REHEARSAL_DIR)/stamps/source
	@rm -rf $(REHEARSAL_SOURCE)
	@mkdir -p $(REHEARSAL_SOURCE)
	@cp -r rtl tb model design.json $(REHEARSAL_SOURCE)/
	@for patch in $(ECO_PATCHES) $(REHEARSAL_PATCH); do \
	  echo "rehearsal source: $$patch"; patch -p1 -s --batch --forward -d $(REHEARSAL_SOURCE) < $$patch || exit 1; \
	done
	@python3 flow/eco/source_json.py --copy $(REHEARSAL_SOURCE)

# The changed RTL is synthesized as release 1.3's is, for sign-off's equivalence check
$(REHEARSAL_DIR)/stamps/synth: FORCE
	@$(STAMP) $@ --value "$(SYNTH_VERSION)" --value "$(SYNTH_EFFORT)" $(ECO_RTL_PATCHES) $(REHEARSAL_PATCH) design.json $(wildcard rtl/*.sv) \
	  flow/settings/synth.mk tools/synth.tcl tools/tools.mk constraints/cfr_func.sdc flow/platform.mk flow/macros.mk \
	  flow/settings/ports.mk flow/scripts/port_padding.tcl

$(REHEARSAL_DIR)/synth.v: $(REHEARSAL_DIR)/stamps/synth $(SYNTH_FLOORPLAN_DEF) | $(REHEARSAL_SOURCE)/design.json
	@mkdir -p $(REHEARSAL_DIR)/logs
	@echo "rehearsal synthesis: $(REHEARSAL_DIR)/logs/synth.log"
	@$(SYNTH_ENV) RTL_FILES="$(REHEARSAL_RTL_FILES)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_FLOORPLAN_DEF=$(SYNTH_FLOORPLAN_DEF) \
	  SYNTH_NETLIST=$@.new SYNTH_REPORTS=$(REHEARSAL_DIR)/reports/synth \
	  $(SYNTHESIZE) > $(REHEARSAL_DIR)/logs/synth.log 2>&1 || (tail -20 $(REHEARSAL_DIR)/logs/synth.log; exit 1)
	@! grep -n "$(SYNTH_UNMATCHED)" $(REHEARSAL_DIR)/logs/synth.log || { echo "rehearsal synthesis: a constraint names nothing"; exit 1; }
	@mv $@.new $@

# The change list names the cells of release 1.3's own layout, so it is written from its DEF
rehearsal-changes: $(REHEARSAL_BASE)/6_final.def
	python3 flow/metal/rehearsal_changes.py --def $< --out eco/rehearsal/revision_02.changes

rehearsal-base: $(REHEARSAL_BASE)/6_final.def
rehearsal-source: $(REHEARSAL_SOURCE)/design.json
rehearsal-synth: $(REHEARSAL_DIR)/synth.v

rehearsal: $(REHEARSAL_BASE)/6_final.def $(REHEARSAL_DIR)/synth.v
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) metal METAL_SETTINGS=eco/rehearsal/revision_02.mk

# The whole sign-off of the rehearsal, with its own configuration
# The whole sign-off of the rehearsal, with its own configuration, and the proof of the changed
# RTL against the routed netlist through the new synthesis
rehearsal-signoff: rehearsal
	signoff run signoff/cfr_metal.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory rehearsal-equivalence || status=1; \
	$(MAKE) --no-print-directory spare-shift SPARE_SHIFT_SOURCE=$(REHEARSAL_DIR)/results SPARE_SHIFT_DIR=$(REHEARSAL_DIR)/reports || status=1; \
	exit $$status

# The changed RTL's synthesis takes the layout's spares, which drive nothing there, for the
# second step of the proof
$(REHEARSAL_DIR)/spare_edits.tcl: $(METAL_RESULTS)/6_final.gds flow/eco/spare_netlist.py
	python3 flow/eco/spare_netlist.py --def $(METAL_RESULTS)/6_final.def --edits $@

$(REHEARSAL_DIR)/synth_spares.v: $(REHEARSAL_DIR)/synth.v $(REHEARSAL_DIR)/spare_edits.tcl flow/eco/eco_synth_netlist.tcl
	@LEF_FILES="$(METAL_LEF_FILES)" NETLIST_FILE=$(REHEARSAL_DIR)/synth.v DESIGN_NAME=cfr EDITS_FILE= \
	  SPARE_EDITS_FILE=$(REHEARSAL_DIR)/spare_edits.tcl OUTPUT_NETLIST=$@ \
	  $(METAL_RUN) flow/eco/eco_synth_netlist.tcl > $(METAL_LOGS)/synth_spares.log 2>&1 || { tail -20 $(METAL_LOGS)/synth_spares.log; exit 1; }
	@grep "^eco synth netlist:" $(METAL_LOGS)/synth_spares.log

include tools/metal_equivalence.mk
