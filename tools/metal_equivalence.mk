# The rehearsal's routed netlist against its patched RTL, through that RTL's synthesized netlist,
# to which the layout's spare cells are added for the second step
rehearsal-equivalence: $(REHEARSAL_DIR)/synth.v $(REHEARSAL_DIR)/synth_spares.v
	@$(MAKE) --no-print-directory equivalence NETLIST=$(REHEARSAL_DIR)/results/6_final.v \
	  EQCHECK_SYNTHESIZED=$(REHEARSAL_DIR)/synth.v EQCHECK_SPARES=$(REHEARSAL_DIR)/synth_spares.v \
	  EQCHECK_DESIGN=$(REHEARSAL_SOURCE)/design.json
