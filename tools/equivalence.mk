# EQUIVALENCE
# A netlist of cfr against the RTL of design.json (or of EQCHECK_DESIGN), with the slow corner's cells and the macros at their pins.
# A laid-out netlist is proved through the synthesized one that it came from.
EQCHECK_BUDGET ?= 900
EQCHECK_SYNTHESIZED ?= $(BUILD_DIR)/synth.v
EQCHECK_DESIGN ?= design.json
EQCHECK_SPARES ?=
EQCHECK = python3 tools/eqcheck/run_eqcheck.py --threads $(NETLIST_THREADS) --budget $(EQCHECK_BUDGET) \
  --design $(EQCHECK_DESIGN) --synthesized $(EQCHECK_SYNTHESIZED) $(if $(EQCHECK_SPARES),--spares $(EQCHECK_SPARES)) \
  $(foreach library,$(SLOW_LIB_FILES) $(MACRO_LIB_FILES),--lib $(library))

.PHONY: equivalence equivalence-fault
equivalence:
	@$(EQCHECK) --netlist $(or $(NETLIST),$(BUILD_DIR)/synth.v)

equivalence-fault:
	@$(EQCHECK) --netlist $(or $(NETLIST),$(BUILD_DIR)/synth.v) --case tests/cases/equivalence_swapped_gate
