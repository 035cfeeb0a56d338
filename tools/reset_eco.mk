RESET_ECO_SYNTH_DIR := $(RESET_ECO)/synth

.PHONY: reset-eco-synth
reset-eco-synth: $(RESET_ECO_SYNTH_DIR)/sector_logic.v

# the doubly patched sources, synthesized as the release was
$(RESET_ECO_SYNTH_DIR)/sector_logic.v: $(RESET_ECO_RTL) $(wildcard constraints/*.sdc) tools/synth.tcl $(SYNTH_DIR)/parameters
	rm -rf $(RESET_ECO_SYNTH_DIR)/stages
	@mkdir -p $(RESET_ECO_SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(RESET_ECO_SYNTH_DIR) $(PIVOT_PASSES) $(THREADS) $(RESET_ECO_RTL) \
	  > $(RESET_ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(RESET_ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(RESET_ECO_SYNTH_DIR)/synth.log || true
