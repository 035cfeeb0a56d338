CHECKS := $(BUILD)/checks
CELL_MODELS := tests/reference/sky130.f
CHECK_ENV := VIEWS=$(VIEWS)
LAYOUT_DEF := $(firstword $(wildcard $(LAYOUT)/final.def) $(LAYOUT)/placed.def)

.PHONY: checks check-xprop check-xprop-bad check-xprop-ring-bad check-scan check-scan-bad check-skew check-skew-bad \
  check-sram-slew check-sram-slew-bad check-idle check-idle-bad check-ring-reset-output check-ring-reset-output-bad \
  check-core-reset-memory check-core-reset-memory-bad check-chains check-chains-bad

checks: check-xprop check-scan check-skew check-sram-slew check-idle

# four-state simulation from reset; the ring outputs are judged from the second
# ring_clk edge after the reset, which reaches them through its synchronizer
XPROP_NETLIST ?= $(LAYOUT)/final.v
XPROP_DIR ?= $(CHECKS)/xprop
XPROP_PLUSARGS ?= +ring_settle_edges=2

check-xprop: $(XPROP_NETLIST) scripts/xprop_tb.sv $(CELL_MODELS)
	@mkdir -p $(XPROP_DIR)
	@echo "netlist $(XPROP_NETLIST)"
	$(call simulate,xprop_tb,-f $(CELL_MODELS) $(XPROP_NETLIST) scripts/xprop_tb.sv $(XPROP_PLUSARGS)) > $(XPROP_DIR)/xprop.log 2>&1; \
	  status=$$?; grep -h '^FIGURE\|^xprop:\| ns, core cycle ' $(XPROP_DIR)/xprop.log; \
	  test $$status -eq 0 && grep -q '^xprop: PASS' $(XPROP_DIR)/xprop.log

# the check must fail on a netlist whose cand_first[0] register is never reset
$(CHECKS)/xprop_bad/sector_logic.v: $(SYNTH_DIR)/sector_logic.v tests/cases/xprop_reset_tie.tcl $(SRAM_VIEWS)
	@mkdir -p $(@D)
	$(CHECK_ENV) NETLIST=$< BAD_NETLIST=$@ $(OPENROAD) -exit tests/cases/xprop_reset_tie.tcl > $(@D)/tie.log 2>&1 \
	  || { tail -20 $(@D)/tie.log; exit 1; }

check-xprop-bad: $(CHECKS)/xprop_bad/sector_logic.v
	! $(MAKE) --no-print-directory check-xprop XPROP_NETLIST=$< XPROP_DIR=$(CHECKS)/xprop_bad
	grep -q '^FIGURE xprop_unknown_cycles [1-9]' $(CHECKS)/xprop_bad/xprop.log
	@echo "check-xprop failed on the netlist with an unreset output register, as it must"

# the check must fail on the ring outputs of a routed netlist whose
# ring_out_data[0] register is never reset, with the core outputs known
$(CHECKS)/xprop_ring_bad/sector_logic.v: $(LAYOUT)/final.v tests/cases/xprop_reset_tie.tcl $(SRAM_VIEWS)
	@mkdir -p $(@D)
	$(CHECK_ENV) NETLIST=$< BAD_NETLIST=$@ PORT='ring_out_data[0]' $(OPENROAD) -exit tests/cases/xprop_reset_tie.tcl \
	  > $(@D)/tie.log 2>&1 || { tail -20 $(@D)/tie.log; exit 1; }

check-xprop-ring-bad: $(CHECKS)/xprop_ring_bad/sector_logic.v
	grep '^xprop_reset_tie' $(<D)/tie.log
	! $(MAKE) --no-print-directory check-xprop XPROP_NETLIST=$< XPROP_DIR=$(CHECKS)/xprop_ring_bad
	grep -q '^FIGURE xprop_ring_unknown_cycles [1-9]' $(CHECKS)/xprop_ring_bad/xprop.log
	grep -q '^FIGURE xprop_core_unknown_cycles 0$$' $(CHECKS)/xprop_ring_bad/xprop.log
	grep -q '^xprop: FAIL, ring_out_\* unknown in [1-9][0-9]* of [0-9]* cycles' $(CHECKS)/xprop_ring_bad/xprop.log
	@echo "check-xprop failed on the ring outputs of the netlist with an unreset ring_out_data register, as it must"

# scan chains, traced in the layout and shifted in the simulator
SCAN_DEF ?= $(LAYOUT_DEF)
SCAN_DIR ?= $(CHECKS)/scan

check-scan: scripts/scan_chains.tcl scripts/targets.tcl scripts/scan_shift_tb.sv $(CELL_MODELS) $(SRAM_VIEWS)
	@mkdir -p $(SCAN_DIR)
	@test -f $(SCAN_DEF) || { echo "no layout $(SCAN_DEF)"; exit 1; }
	@echo "layout $(SCAN_DEF)"
	$(CHECK_ENV) DESIGN=$(SCAN_DEF) PLUSARGS=$(SCAN_DIR)/chains.f NETLIST=$(SCAN_DIR)/netlist.v \
	  $(OPENROAD) -exit scripts/scan_chains.tcl > $(SCAN_DIR)/chains.log 2>&1; \
	  status=$$?; grep -h '^chain\|^error\|^reset\|^FIGURE\|^scan' $(SCAN_DIR)/chains.log; \
	  test $$status -eq 0 && grep -q '^scan chains: PASS' $(SCAN_DIR)/chains.log
	$(call simulate,scan_shift_tb,-f $(CELL_MODELS) $(SCAN_DIR)/netlist.v scripts/scan_shift_tb.sv -f $(SCAN_DIR)/chains.f) \
	  > $(SCAN_DIR)/shift.log 2>&1; \
	  status=$$?; grep -h '^FIGURE\|^scan shift\|^scan_out\|^reset\|mismatches$$' $(SCAN_DIR)/shift.log | grep -v ' 0 mismatches'; \
	  test $$status -eq 0 && grep -q '^scan shift: PASS' $(SCAN_DIR)/shift.log

# the check must fail on a chain that skips one flop
check-scan-bad: tests/cases/scan_skip.tcl $(SRAM_VIEWS)
	@mkdir -p $(CHECKS)/scan_bad
	$(CHECK_ENV) DEF=$(LAYOUT_DEF) BAD_DEF=$(CHECKS)/scan_bad/layout.def \
	  $(OPENROAD) -exit tests/cases/scan_skip.tcl > $(CHECKS)/scan_bad/skip.log 2>&1 \
	  || { tail -20 $(CHECKS)/scan_bad/skip.log; exit 1; }
	grep '^scan_skip' $(CHECKS)/scan_bad/skip.log
	! $(MAKE) --no-print-directory check-scan SCAN_DEF=$(CHECKS)/scan_bad/layout.def SCAN_DIR=$(CHECKS)/scan_bad
	grep -q '^error: chain 5 forks' $(CHECKS)/scan_bad/chains.log
	grep -q '^error: [0-9]* flops on no chain' $(CHECKS)/scan_bad/chains.log
	@echo "check-scan failed on the chain that skips a flop, as it must"

# core clock skew at each corner, one session each; a routed layout is timed
# on its own extraction, found by the digest of the layout
SKEW_DEF ?= $(LAYOUT_DEF)
SKEW_DIR ?= $(CHECKS)/skew
SKEW_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SKEW_EXTRACTION ?= $(LAYOUT)/final_extraction.sha256
rc_of = $$(case $(1) in (ss_*) echo max ;; (tt_*) echo nom ;; (ff_*) echo min ;; esac)

check-skew: scripts/clock_skew.tcl scripts/extraction_of.sh constraints/func.sdc $(SRAM_VIEWS)
	@mkdir -p $(SKEW_DIR)
	@test -f $(SKEW_DEF) || { echo "no layout $(SKEW_DEF)"; exit 1; }
	@echo "layout $(SKEW_DEF)"
	@failed=0; \
	for corner in $(SKEW_CORNERS); do \
	  spef=$$(scripts/extraction_of.sh $(SKEW_DEF) $(SKEW_EXTRACTION) $(call rc_of,$$corner)) || exit 1; \
	  $(CHECK_ENV) DEF=$(SKEW_DEF) CORNER=$$corner SPEF=$$spef \
	    $(OPENROAD) -exit scripts/clock_skew.tcl > $(SKEW_DIR)/$$corner.log 2>&1; \
	  status=$$?; grep -h '^corner\|^sinks\|^clock\|^earliest\|^latest\|^FIGURE' $(SKEW_DIR)/$$corner.log; \
	  test $$status -eq 0 && grep -q '^clock skew: PASS' $(SKEW_DIR)/$$corner.log || failed=1; \
	done; \
	exit $$failed

# the check must fail on a placed layout whose clock tree is taken out, and on
# the routed layout with an extraction of another one
check-skew-bad: tests/cases/skew_no_tree.tcl $(SRAM_VIEWS)
	@mkdir -p $(CHECKS)/skew_bad
	$(CHECK_ENV) DEF=$(LAYOUT_DEF) BAD_DEF=$(CHECKS)/skew_bad/layout.def \
	  $(OPENROAD) -exit tests/cases/skew_no_tree.tcl > $(CHECKS)/skew_bad/strip.log 2>&1 \
	  || { tail -20 $(CHECKS)/skew_bad/strip.log; exit 1; }
	grep '^skew_no_tree' $(CHECKS)/skew_bad/strip.log
	! $(MAKE) --no-print-directory check-skew SKEW_DEF=$(CHECKS)/skew_bad/layout.def SKEW_DIR=$(CHECKS)/skew_bad \
	  SKEW_CORNERS=tt_025C_1v80
	grep -q 'core_clk has no buffer tree' $(CHECKS)/skew_bad/tt_025C_1v80.log
	sed '1s/^/# another layout\n/' $(LAYOUT_DEF) > $(CHECKS)/skew_bad/other.def
	! $(MAKE) --no-print-directory check-skew SKEW_DEF=$(CHECKS)/skew_bad/other.def SKEW_DIR=$(CHECKS)/skew_bad_other \
	  SKEW_CORNERS=tt_025C_1v80
	grep -q 'routed layout without its own extraction' $(CHECKS)/skew_bad_other/tt_025C_1v80.log
	@echo "check-skew failed on the layout without a clock tree and on the one without its extraction, as it must"

# idle over load standard-cell power, from the workload run on a netlist or a layout
IDLE_DESIGN ?= $(LAYOUT)/final.v
IDLE_DIR ?= $(CHECKS)/idle
IDLE_SPEF ?= $(if $(filter $(LAYOUT)/final.v,$(IDLE_DESIGN)),$(LAYOUT)/final_nom.spef)
IDLE_BENCH := rtl/sl_pkg.sv model/sl_model_pkg.sv tb/sl_bench_pkg.sv tb/sector_logic_tb.sv
IDLE_NETLIST = $(if $(filter %.def,$(IDLE_DESIGN)),$(IDLE_DIR)/netlist.v,$(IDLE_DESIGN))
IDLE_SIM = $(call simulate,power_window,-f $(CELL_MODELS) $(IDLE_NETLIST) $(IDLE_BENCH) scripts/power_window.sv \
  +test=workload +window_start_ns=$$(cat $(IDLE_DIR)/$(1)_start) +window_end_ns=$$(cat $(IDLE_DIR)/$(1)_end) \
  +window_vcd=$(IDLE_DIR)/$(1).vcd)

check-idle: $(filter-out %.def,$(IDLE_DESIGN)) $(IDLE_BENCH) scripts/power_window.sv scripts/idle_power.tcl \
    $(CELL_MODELS) $(SRAM_VIEWS)
	@mkdir -p $(IDLE_DIR)
	@test -f $(IDLE_DESIGN) || { echo "no design $(IDLE_DESIGN)"; exit 1; }
	@echo "design $(IDLE_DESIGN)"
	$(if $(filter %.def,$(IDLE_DESIGN)),$(CHECK_ENV) DEF=$(IDLE_DESIGN) NETLIST=$(IDLE_NETLIST) \
	  $(OPENROAD) -exit scripts/write_netlist.tcl > $(IDLE_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(IDLE_DIR)/netlist.log; exit 1; })
	$(call simulate,sector_logic_tb,-f $(CELL_MODELS) $(IDLE_NETLIST) $(IDLE_BENCH) +test=workload) \
	  > $(IDLE_DIR)/workload.log 2>&1 || { grep -h '^BENCH' $(IDLE_DIR)/workload.log; exit 1; }
	grep -q '^BENCH PASS' $(IDLE_DIR)/workload.log
	@for figure in load_start load_end idle_start idle_end; do \
	  awk -v name=$${figure}_ns '$$1 == "FIGURE" && $$2 == name { print $$3; found = 1 } END { exit !found }' \
	    $(IDLE_DIR)/workload.log > $(IDLE_DIR)/$$figure || { echo "no FIGURE $${figure}_ns in the workload run"; exit 1; }; \
	  echo "$${figure}_ns $$(cat $(IDLE_DIR)/$$figure)"; \
	done
	$(call IDLE_SIM,load) > $(IDLE_DIR)/load.log 2>&1
	$(call IDLE_SIM,idle) > $(IDLE_DIR)/idle.log 2>&1
	$(CHECK_ENV) DESIGN=$(IDLE_DESIGN) SPEF=$(IDLE_SPEF) LOAD_VCD=$(IDLE_DIR)/load.vcd IDLE_VCD=$(IDLE_DIR)/idle.vcd \
	  $(OPENROAD) -exit scripts/idle_power.tcl > $(IDLE_DIR)/power.log 2>&1; \
	  status=$$?; grep -h '^design\|window:\|^error\|^FIGURE\|^idle power' $(IDLE_DIR)/power.log; \
	  test $$status -eq 0 && grep -q '^idle power: PASS' $(IDLE_DIR)/power.log

# the check must fail on a netlist whose root and edge 2 bank clock gates are held open
$(CHECKS)/idle_bad/sector_logic.v: $(SYNTH_DIR)/sector_logic.v tests/cases/idle_gate_open.tcl $(SRAM_VIEWS)
	@mkdir -p $(@D)
	$(CHECK_ENV) NETLIST=$< BAD_NETLIST=$@ $(OPENROAD) -exit tests/cases/idle_gate_open.tcl > $(@D)/open.log 2>&1 \
	  || { tail -20 $(@D)/open.log; exit 1; }

check-idle-bad: $(CHECKS)/idle_bad/sector_logic.v
	! $(MAKE) --no-print-directory check-idle IDLE_DESIGN=$< IDLE_DIR=$(CHECKS)/idle_bad
	grep -q '^idle power: FAIL, ' $(CHECKS)/idle_bad/power.log
	@echo "check-idle failed on the netlist with clock gates held open, as it must"

# SRAM input slew at each corner against the project's limit, on the layout's
# own extraction
SRAM_SLEW_DEF ?= $(LAYOUT_DEF)
SRAM_SLEW_DIR ?= $(CHECKS)/sram_slew
SRAM_SLEW_EXTRACTION ?= $(LAYOUT)/final_extraction.sha256

check-sram-slew: scripts/sram_slew.tcl scripts/extraction_of.sh constraints/func.sdc $(SRAM_VIEWS)
	@mkdir -p $(SRAM_SLEW_DIR)
	@test -f $(SRAM_SLEW_DEF) || { echo "no layout $(SRAM_SLEW_DEF)"; exit 1; }
	@echo "layout $(SRAM_SLEW_DEF)"
	@failed=0; \
	for corner in $(SKEW_CORNERS); do \
	  spef=$$(scripts/extraction_of.sh $(SRAM_SLEW_DEF) $(SRAM_SLEW_EXTRACTION) $(call rc_of,$$corner)) || exit 1; \
	  $(CHECK_ENV) DEF=$(SRAM_SLEW_DEF) CORNER=$$corner SPEF=$$spef \
	    $(OPENROAD) -exit scripts/sram_slew.tcl > $(SRAM_SLEW_DIR)/$$corner.log 2>&1; \
	  status=$$?; grep -h '^corner\|^worst\|^FIGURE\|^sram slew' $(SRAM_SLEW_DIR)/$$corner.log; \
	  test $$status -eq 0 && grep -q '^sram slew: PASS' $(SRAM_SLEW_DIR)/$$corner.log || failed=1; \
	done; \
	exit $$failed

# the check must fail on the layout with the driver of one SRAM address pin
# weakened to the smallest buffer, on the same extraction
check-sram-slew-bad: tests/cases/sram_weak_driver.tcl $(SRAM_VIEWS)
	@mkdir -p $(CHECKS)/sram_slew_bad
	$(CHECK_ENV) DEF=$(LAYOUT_DEF) BAD_DEF=$(CHECKS)/sram_slew_bad/layout.def \
	  $(OPENROAD) -exit tests/cases/sram_weak_driver.tcl > $(CHECKS)/sram_slew_bad/weaken.log 2>&1 \
	  || { tail -20 $(CHECKS)/sram_slew_bad/weaken.log; exit 1; }
	grep '^sram_weak_driver' $(CHECKS)/sram_slew_bad/weaken.log
	cd $(CHECKS)/sram_slew_bad && ln -sf $(abspath $(LAYOUT))/final_max.spef final_max.spef \
	  && sha256sum layout.def final_max.spef > digests.sha256
	! $(MAKE) --no-print-directory check-sram-slew SRAM_SLEW_DEF=$(CHECKS)/sram_slew_bad/layout.def \
	  SRAM_SLEW_DIR=$(CHECKS)/sram_slew_bad SRAM_SLEW_EXTRACTION=$(CHECKS)/sram_slew_bad/digests.sha256 \
	  SKEW_CORNERS=ss_100C_1v60
	grep -q '^sram slew: FAIL at ss_100C_1v60, [1-9][0-9]* inputs over' $(CHECKS)/sram_slew_bad/ss_100C_1v60.log
	@echo "check-sram-slew failed on the layout with a weakened address driver, as it must"

# the path from the ring reset synchronizer through the clear arcs of the ring
# output registers to ring_out_*, on the extraction of the layout
RING_OUTPUT_DEF ?= $(LAYOUT)/final.def
RING_OUTPUT_EXTRACTION ?= $(LAYOUT)/final_extraction.sha256
RING_OUTPUT_SDC ?= $(FUNC_SDC)
RING_OUTPUT_BUDGET ?= 16.0
RING_OUTPUT_DIR ?= $(CHECKS)/ring_reset_output
RING_OUTPUT_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

check-ring-reset-output: scripts/ring_reset_output.tcl scripts/extraction_of.sh $(RING_OUTPUT_SDC) $(SRAM_VIEWS)
	@mkdir -p $(RING_OUTPUT_DIR)
	@test -f $(RING_OUTPUT_DEF) || { echo "no layout $(RING_OUTPUT_DEF)"; exit 1; }
	@echo "layout $(RING_OUTPUT_DEF), constraints $(RING_OUTPUT_SDC)"
	@failed=0; \
	for corner in $(RING_OUTPUT_CORNERS); do \
	  spef=$$(scripts/extraction_of.sh $(RING_OUTPUT_DEF) $(RING_OUTPUT_EXTRACTION) $(call rc_of,$$corner)); \
	  if [ -z "$$spef" ]; then echo "no extraction of $(RING_OUTPUT_DEF) at $$corner"; failed=1; continue; fi; \
	  $(CHECK_ENV) DEF=$(RING_OUTPUT_DEF) CORNER=$$corner SPEF=$$spef SDC=$(RING_OUTPUT_SDC) \
	    RING_OUTPUT_BUDGET=$(RING_OUTPUT_BUDGET) $(PNR) -exit scripts/ring_reset_output.tcl \
	    > $(RING_OUTPUT_DIR)/$$corner.log 2>&1; \
	  status=$$?; grep -h '^corner\|^paths without\|^FIGURE\|^ring reset output' $(RING_OUTPUT_DIR)/$$corner.log; \
	  test $$status -eq 0 && grep -q '^ring reset output: PASS$$' $(RING_OUTPUT_DIR)/$$corner.log || failed=1; \
	done; \
	exit $$failed

# the check must fail where the ring outputs' budget leaves no room, with an
# output delay of 39 ns in a copy of the constraints
RING_OUTPUT_BAD := $(CHECKS)/ring_reset_output_bad

$(RING_OUTPUT_BAD)/func.sdc: $(FUNC_SDC) constraints/electrical.sdc
	@mkdir -p $(@D)
	cp constraints/electrical.sdc $(@D)/
	sed 's/^\(set_output_delay .* -max \)16\.0\( \[get_ports ring_out_\*\]\)$$/\139.0\2/' $< > $@
	grep -q '^set_output_delay .* -max 39\.0 \[get_ports ring_out_\*\]$$' $@

check-ring-reset-output-bad: $(RING_OUTPUT_BAD)/func.sdc
	! $(MAKE) --no-print-directory check-ring-reset-output RING_OUTPUT_SDC=$< RING_OUTPUT_BUDGET=39.0 \
	  RING_OUTPUT_DIR=$(RING_OUTPUT_BAD) RING_OUTPUT_CORNERS=ss_100C_1v60
	grep -q '^ring reset output: FAIL, negative slack at ss_100C_1v60$$' $(RING_OUTPUT_BAD)/ss_100C_1v60.log
	@echo "check-ring-reset-output failed on the ring output budget of 39 ns, as it must"

# the chains traced on the placed design against the scan targets, without
# the shift simulation
CHAINS_DEF ?= $(LAYOUT)/placed.def
CHAINS_DIR ?= $(CHECKS)/chains

check-chains: scripts/scan_chains.tcl scripts/targets.tcl $(SRAM_VIEWS)
	@mkdir -p $(CHAINS_DIR)
	@test -f $(CHAINS_DEF) || { echo "no layout $(CHAINS_DEF)"; exit 1; }
	@echo "layout $(CHAINS_DEF)"
	@$(CHECK_ENV) DESIGN=$(CHAINS_DEF) $(OPENROAD) -exit scripts/scan_chains.tcl > $(CHAINS_DIR)/chains.log 2>&1; \
	  status=$$?; grep -h '^chain\|^error\|^reset\|^FIGURE\|^scan' $(CHAINS_DIR)/chains.log; \
	  test $$status -eq 0 && grep -q '^scan chains: PASS' $(CHAINS_DIR)/chains.log

# the trace must fail on a copy of the placed design in which chain 5 skips a
# flop, and on one in which 60 flops of chain 1 move to the end of chain 0
CHAINS_BAD := $(CHECKS)/chains_bad

check-chains-bad: tests/cases/scan_skip.tcl tests/cases/scan_grow.tcl $(SRAM_VIEWS)
	@mkdir -p $(CHAINS_BAD)/skip $(CHAINS_BAD)/grow
	$(CHECK_ENV) DEF=$(CHAINS_DEF) BAD_DEF=$(CHAINS_BAD)/skip/placed.def \
	  $(OPENROAD) -exit tests/cases/scan_skip.tcl > $(CHAINS_BAD)/skip/mutate.log 2>&1 \
	  || { tail -20 $(CHAINS_BAD)/skip/mutate.log; exit 1; }
	grep '^scan_skip' $(CHAINS_BAD)/skip/mutate.log
	! $(MAKE) --no-print-directory check-chains CHAINS_DEF=$(CHAINS_BAD)/skip/placed.def CHAINS_DIR=$(CHAINS_BAD)/skip
	grep -q '^error: chain 5 forks' $(CHAINS_BAD)/skip/chains.log
	grep -q '^error: [0-9]* flops on no chain' $(CHAINS_BAD)/skip/chains.log
	grep -q '^error: 15 chains traced whole, target 16$$' $(CHAINS_BAD)/skip/chains.log
	$(CHECK_ENV) DEF=$(CHAINS_DEF) BAD_DEF=$(CHAINS_BAD)/grow/placed.def \
	  $(OPENROAD) -exit tests/cases/scan_grow.tcl > $(CHAINS_BAD)/grow/mutate.log 2>&1 \
	  || { tail -20 $(CHAINS_BAD)/grow/mutate.log; exit 1; }
	grep '^scan_grow' $(CHAINS_BAD)/grow/mutate.log
	! $(MAKE) --no-print-directory check-chains CHAINS_DEF=$(CHAINS_BAD)/grow/placed.def CHAINS_DIR=$(CHAINS_BAD)/grow
	grep -q '^error: the longest chain is [0-9.]*% longer than the shortest, against 10%$$' $(CHAINS_BAD)/grow/chains.log
	@echo "check-chains failed on the chain that skips a flop and on the chain grown by 60 flops, as it must"

# the paths from the core reset synchronizer through the clear arcs of the
# core registers to the memory inputs and memory clock gate enables, on the
# extraction of the layout
CORE_RESET_DEF ?= $(LAYOUT)/final.def
CORE_RESET_EXTRACTION ?= $(LAYOUT)/final_extraction.sha256
CORE_RESET_SDC ?= $(FUNC_SDC)
CORE_RESET_DIR ?= $(CHECKS)/core_reset_memory
CORE_RESET_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

check-core-reset-memory: scripts/core_reset_memory.tcl scripts/extraction_of.sh $(CORE_RESET_SDC) $(SRAM_VIEWS)
	@mkdir -p $(CORE_RESET_DIR)
	@test -f $(CORE_RESET_DEF) || { echo "no layout $(CORE_RESET_DEF)"; exit 1; }
	@echo "layout $(CORE_RESET_DEF), constraints $(CORE_RESET_SDC)"
	@failed=0; \
	for corner in $(CORE_RESET_CORNERS); do \
	  spef=$$(scripts/extraction_of.sh $(CORE_RESET_DEF) $(CORE_RESET_EXTRACTION) $(call rc_of,$$corner)); \
	  if [ -z "$$spef" ]; then echo "no extraction of $(CORE_RESET_DEF) at $$corner"; failed=1; continue; fi; \
	  $(CHECK_ENV) DEF=$(CORE_RESET_DEF) CORNER=$$corner SPEF=$$spef SDC=$(CORE_RESET_SDC) \
	    $(PNR) -exit scripts/core_reset_memory.tcl > $(CORE_RESET_DIR)/$$corner.log 2>&1; \
	  status=$$?; grep -h '^corner\|^[0-9]* memories\|^paths without\|^max\|^min\|^setup\|^hold\|^open\|^FIGURE\|^core reset memory' \
	    $(CORE_RESET_DIR)/$$corner.log; \
	  test $$status -eq 0 && grep -q '^core reset memory: \(PASS\|OPEN at \)' $(CORE_RESET_DIR)/$$corner.log || failed=1; \
	done; \
	exit $$failed

# the check must fail at tt, where nothing is listed, with the clear arc of the
# select register of window map 0 annotated with 9 ns in a copy of the
# constraints
CORE_RESET_BAD := $(CHECKS)/core_reset_memory_bad

$(CORE_RESET_BAD)/func.sdc: $(FUNC_SDC) constraints/electrical.sdc
	@mkdir -p $(@D)
	cp constraints/electrical.sdc $(@D)/
	cp $< $@
	echo 'set_assigned_delay -cell -max -from [get_pins {u_window_lookup.ring_map_select[0]$$_DFF_PN0_/RESET_B}] -to [get_pins {u_window_lookup.ring_map_select[0]$$_DFF_PN0_/Q}] 9.0' >> $@

check-core-reset-memory-bad: $(CORE_RESET_BAD)/func.sdc
	! $(MAKE) --no-print-directory check-core-reset-memory CORE_RESET_SDC=$< \
	  CORE_RESET_DIR=$(CORE_RESET_BAD) CORE_RESET_CORNERS=tt_025C_1v80
	grep -q '^max worst u_window_lookup.u_window_map\[0\]\.[^ ]* slack -[0-9.]* .* through u_window_lookup.ring_map_select\[0\]' \
	  $(CORE_RESET_BAD)/tt_025C_1v80.log
	grep -q '^core reset memory: FAIL, negative slack at tt_025C_1v80$$' $(CORE_RESET_BAD)/tt_025C_1v80.log
	@echo "check-core-reset-memory failed on a 9 ns clear arc in the select register of window map 0, as it must"

# clock network power, insertion and cell counts as the baseline of the clock
# work, from the sign-off report of the layout and its DEF
CLOCK_REPORT ?= $(BUILD)/signoff/sector_logic/report.json
CLOCK_DIR ?= $(CHECKS)/clock_baseline

.PHONY: clock-baseline clock-baseline-bad
clock-baseline: scripts/clock_baseline.py
	@mkdir -p $(CLOCK_DIR)
	@test -f $(CLOCK_REPORT) || { echo "no sign-off report $(CLOCK_REPORT)"; exit 1; }
	@test -f $(LAYOUT)/final.def || { echo "no layout $(LAYOUT)/final.def"; exit 1; }
	@$(PYTHON_EXE) scripts/clock_baseline.py --report $(CLOCK_REPORT) --def $(LAYOUT)/final.def \
	  > $(CLOCK_DIR)/clock_baseline.txt 2>&1; status=$$?; cat $(CLOCK_DIR)/clock_baseline.txt; \
	  test $$status -eq 0 && tail -1 $(CLOCK_DIR)/clock_baseline.txt | grep -q '^clock baseline: PASS$$'

# the record must fail on a report without the clock network power
$(CHECKS)/clock_baseline_bad/report.json: $(CLOCK_REPORT)
	@mkdir -p $(@D)
	$(PYTHON_EXE) -c 'import json, sys; r = json.load(open(sys.argv[1])); del r["figures"]["clock_power_mw"]; \
	  json.dump(r, open(sys.argv[2], "w"))' $< $@

clock-baseline-bad: $(CHECKS)/clock_baseline_bad/report.json
	! $(MAKE) --no-print-directory clock-baseline CLOCK_REPORT=$< CLOCK_DIR=$(CHECKS)/clock_baseline_bad
	grep -q '^FAIL  no figure clock_power_mw in ' $(CHECKS)/clock_baseline_bad/clock_baseline.txt
	@echo "clock-baseline failed on a report without the clock network power, as it must"

# the sign-off figure clock_skew_ns traced to the pins that set it, from the
# sink rows of a sign-off run's own timing sessions
SKEW_TRACE_RUN ?= $(BUILD)/signoff/sector_logic
SKEW_TRACE_DIR ?= $(CHECKS)/clock_skew_trace

.PHONY: clock-skew-trace clock-skew-trace-bad
clock-skew-trace: scripts/clock_skew_trace.py
	@mkdir -p $(SKEW_TRACE_DIR)
	@echo "sign-off run $(SKEW_TRACE_RUN)"
	@$(PYTHON_EXE) scripts/clock_skew_trace.py $(SKEW_TRACE_RUN) > $(SKEW_TRACE_DIR)/trace.log 2>&1; \
	  status=$$?; cat $(SKEW_TRACE_DIR)/trace.log; \
	  test $$status -eq 0 && tail -1 $(SKEW_TRACE_DIR)/trace.log | grep -q '^clock skew trace: PASS, '

# the trace must fail on a figure 2 ps off, and on a run that lost the sink
# rows of the pins within 10 ps of the figure's early end
clock-skew-trace-bad: tests/cases/clock_skew_trace_bad.py
	@test -f $(SKEW_TRACE_RUN)/report.json || { echo "no sign-off report $(SKEW_TRACE_RUN)/report.json"; exit 1; }
	@mkdir -p $(CHECKS)/clock_skew_trace_bad
	$(PYTHON_EXE) tests/cases/clock_skew_trace_bad.py $(SKEW_TRACE_RUN) $(CHECKS)/clock_skew_trace_bad/runs
	! $(MAKE) --no-print-directory clock-skew-trace SKEW_TRACE_RUN=$(CHECKS)/clock_skew_trace_bad/runs/figure \
	  SKEW_TRACE_DIR=$(CHECKS)/clock_skew_trace_bad/figure
	grep -q '^FAIL  clock_skew_ns .* 2\.000 ps apart against 1 ps$$' $(CHECKS)/clock_skew_trace_bad/figure/trace.log
	! $(MAKE) --no-print-directory clock-skew-trace SKEW_TRACE_RUN=$(CHECKS)/clock_skew_trace_bad/runs/rows \
	  SKEW_TRACE_DIR=$(CHECKS)/clock_skew_trace_bad/rows
	grep -q '^FAIL  clock_skew_ns .* ps apart against 1 ps$$' $(CHECKS)/clock_skew_trace_bad/rows/trace.log
	@echo "clock-skew-trace failed on the changed figure and on the dropped sink rows of the earliest pins, as it must"

# clock network power of a sign-off run by section of the tree and by kind
BREAKDOWN_RUN ?= $(BUILD)/signoff/sector_logic
BREAKDOWN_DIR ?= $(CHECKS)/clock_breakdown
TT_LIBS := $(CELL_KIT)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib

.PHONY: clock-breakdown clock-breakdown-bad
clock-breakdown: scripts/clock_power_breakdown.py
	@mkdir -p $(BREAKDOWN_DIR)
	@echo "sign-off run $(BREAKDOWN_RUN), layout $(LAYOUT)/final.def"
	@$(PYTHON_EXE) scripts/clock_power_breakdown.py --signoff $(BREAKDOWN_RUN) --def $(LAYOUT)/final.def \
	  $(addprefix --lib ,$(TT_LIBS)) --gates $(BREAKDOWN_DIR)/gates.tsv > $(BREAKDOWN_DIR)/breakdown.txt 2>&1; \
	  status=$$?; cat $(BREAKDOWN_DIR)/breakdown.txt; \
	  test $$status -eq 0 && tail -1 $(BREAKDOWN_DIR)/breakdown.txt | grep -q '^clock power breakdown: PASS$$'

# the breakdown must fail on a run whose power report lost one leaf buffer
clock-breakdown-bad: scripts/clock_power_breakdown.py
	@test -f $(BREAKDOWN_RUN)/report.json || { echo "no sign-off report $(BREAKDOWN_RUN)/report.json"; exit 1; }
	@rm -rf $(CHECKS)/clock_breakdown_bad && mkdir -p $(CHECKS)/clock_breakdown_bad/run/power
	for part in report.json activity parasitics; do ln -s $(abspath $(BREAKDOWN_RUN))/$$part $(CHECKS)/clock_breakdown_bad/run/$$part; done
	ln -s $(abspath $(BREAKDOWN_RUN))/power/clocks.log $(CHECKS)/clock_breakdown_bad/run/power/clocks.log
	awk '!dropped && /^clkbuf_leaf/ { dropped = 1; next } { print }' $(BREAKDOWN_RUN)/power/instances.tsv \
	  > $(CHECKS)/clock_breakdown_bad/run/power/instances.tsv
	! $(MAKE) --no-print-directory clock-breakdown BREAKDOWN_RUN=$(CHECKS)/clock_breakdown_bad/run \
	  BREAKDOWN_DIR=$(CHECKS)/clock_breakdown_bad
	grep -q '^FAIL  1 clock group instances have no power line' $(CHECKS)/clock_breakdown_bad/breakdown.txt
	@echo "clock-breakdown failed on the power report without one leaf buffer, as it must"
