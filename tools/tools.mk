SYNTH := gatesyn
PNR := laypnr
SIM := poppy sim
EQCHECK := eqcheck

# one simulation run: $(call simulate,TOP,FILES AND PLUSARGS)
SIM_THREADS ?= 4
simulate = $(SIM) --threads $(SIM_THREADS) --top $(1) $(2)

# a macro and a top-level parameter of one simulation run
sim_define = -D$(1)
sim_parameter = -G $(1)

# a random two-state start of every register in a module: $(call sim_random_start,SEED,MODULE)
sim_random_start = --two-state=random:$(1) --two-state-module $(2)

SYNTH_DIR := $(BUILD)/synth

.PHONY: synth
synth: $(SYNTH_DIR)/sector_logic.v

# rebuilt whenever PIVOT_PASSES differs from the last synthesis
$(SYNTH_DIR)/parameters: FORCE
	@mkdir -p $(@D)
	@echo "PIVOT_PASSES=$(PIVOT_PASSES)" | cmp -s - $@ || echo "PIVOT_PASSES=$(PIVOT_PASSES)" > $@

$(SYNTH_DIR)/sector_logic.v: $(RTL) $(wildcard constraints/*.sdc) tools/synth.tcl $(SYNTH_DIR)/parameters
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(PIVOT_PASSES) $(THREADS) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	cp constraints/func.sdc $(SYNTH_DIR)/sector_logic.sdc
	cp constraints/electrical.sdc $(SYNTH_DIR)/electrical.sdc
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

.PHONY: FORCE
FORCE:

include tools/equivalence.mk
