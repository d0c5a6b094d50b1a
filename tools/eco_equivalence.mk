# The ECO's netlist against the patched RTL, through the patched RTL's synthesized netlist, to
# which the layout's spare cells are added for the second step
eco-equivalence: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/synth_spares.v
	@$(MAKE) --no-print-directory equivalence NETLIST=$(ECO_RESULTS)/6_final.v EQCHECK_SYNTHESIZED=$(ECO_DIR)/synth.v \
	  EQCHECK_SPARES=$(ECO_RESULTS)/synth_spares.v EQCHECK_DESIGN=$(ECO_DESIGN_JSON)
