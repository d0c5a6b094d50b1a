# The ECO's netlist against the patched RTL, through the patched RTL's synthesized netlist
eco-equivalence: $(ECO_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory equivalence NETLIST=$(ECO_RESULTS)/6_final.v EQCHECK_SYNTHESIZED=$(ECO_DIR)/synth.v \
	  EQCHECK_DESIGN=$(ECO_DESIGN_JSON)
