ECO_SYNTH_DIR := $(ECO)/synth

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/sector_logic.v

# the patched sources, synthesized as the release was
$(ECO_SYNTH_DIR)/sector_logic.v: $(ECO_RTL) $(wildcard constraints/*.sdc) tools/synth.tcl $(SYNTH_DIR)/parameters
	rm -rf $(ECO_SYNTH_DIR)/stages
	@mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(ECO_SYNTH_DIR) $(PIVOT_PASSES) $(THREADS) $(ECO_RTL) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_SYNTH_DIR)/synth.log || true
