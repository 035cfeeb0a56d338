REFERENCE_DIR ?= $(BUILD)/reference
REFERENCE_SKY130 ?= $(LAYOUT)/final.v
REFERENCE_THREADS ?= 4

RTL_IHP := rtl/ihp/sl_sram_512x32.sv rtl/ihp/sl_clock_gate.sv rtl/ihp/sl_clock_mux.sv rtl/ihp/sl_sync.sv rtl/ihp/sl_reset_sync.sv rtl/ihp/sl_revision.sv
RTL_REFERENCE ?= rtl/sl_pkg.sv $(RTL_IHP) $(RTL_UNITS) rtl/sector_logic.sv

REFERENCE_TB ?= tests/reference/reference_tb.sv
REFERENCE_BENCH := $(REFERENCE_TB) tests/reference/sky130.f tests/reference/sg13g2.f \
  tests/reference/sg13g2_clock_to_q.sdf
# the SG13G2 models have no delays, so the SDF gives their flops the 1 ns clock to output of
# the sky130 unit-delay models, to keep the gated and free clock branches from racing, and
# timing checks are off because only the SG13G2 models have them
REFERENCE_SIM := $(SIM) --threads $(REFERENCE_THREADS) -notimingchecks \
  -sdf typ:reference_tb.u_ihp=tests/reference/sg13g2_clock_to_q.sdf \
  -f tests/reference/sky130.f -f tests/reference/sg13g2.f rtl/sl_pkg.sv $(REFERENCE_TB) \
  --top reference_tb

.PHONY: reference reference_synth reference_bad

reference_synth: $(REFERENCE_DIR)/sector_logic_ihp.v

$(REFERENCE_DIR)/parameters: FORCE
	@mkdir -p $(@D)
	@echo "PIVOT_PASSES=$(PIVOT_PASSES)" | cmp -s - $@ || echo "PIVOT_PASSES=$(PIVOT_PASSES)" > $@

$(REFERENCE_DIR)/sector_logic_ihp.v: $(RTL_REFERENCE) constraints/func.sdc constraints/electrical.sdc \
    tools/synth_ihp.tcl $(REFERENCE_DIR)/parameters
	$(SYNTH) tools/synth_ihp.tcl $(REFERENCE_DIR) $(PIVOT_PASSES) $(THREADS) $(RTL_REFERENCE) \
	  > $(REFERENCE_DIR)/synth.log 2>&1 || { tail -n 40 $(REFERENCE_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(REFERENCE_DIR)/synth.log

# both netlists have the top sector_logic, so the SG13G2 copy is renamed
$(REFERENCE_DIR)/compare/sector_logic_ihp.v: $(REFERENCE_DIR)/sector_logic_ihp.v
	@mkdir -p $(@D)
	sed 's/^module sector_logic(/module sector_logic_ihp(/' $< > $@
	grep -q '^module sector_logic_ihp(' $@

reference: $(REFERENCE_SKY130) $(REFERENCE_DIR)/compare/sector_logic_ihp.v $(REFERENCE_BENCH) rtl/sl_pkg.sv
	$(REFERENCE_SIM) $(REFERENCE_SKY130) $(REFERENCE_DIR)/compare/sector_logic_ihp.v \
	  > $(REFERENCE_DIR)/compare/compare.log 2>&1; \
	  status=$$?; grep -h '^reference:\|MISMATCH\|UNKNOWN\|STIMULUS' $(REFERENCE_DIR)/compare/compare.log; \
	  test $$status -eq 0 && grep -q '^reference: PASS' $(REFERENCE_DIR)/compare/compare.log

# the comparison must fail on a netlist with two candidate bits exchanged
$(REFERENCE_DIR)/bad/sector_logic_ihp.v: $(REFERENCE_DIR)/compare/sector_logic_ihp.v tests/cases/reference_swap.sh
	@mkdir -p $(@D)
	tests/cases/reference_swap.sh $< $@

reference_bad: $(REFERENCE_SKY130) $(REFERENCE_DIR)/bad/sector_logic_ihp.v $(REFERENCE_BENCH) rtl/sl_pkg.sv
	$(REFERENCE_SIM) +system_cycles=300 +back_to_back_cycles=300 \
	  $(REFERENCE_SKY130) $(REFERENCE_DIR)/bad/sector_logic_ihp.v > $(REFERENCE_DIR)/bad/compare.log 2>&1; \
	  status=$$?; grep -h '^reference:' $(REFERENCE_DIR)/bad/compare.log; \
	  test $$status -ne 0 && grep -q '^reference: FAIL, [1-9][0-9]* candidate' $(REFERENCE_DIR)/bad/compare.log
