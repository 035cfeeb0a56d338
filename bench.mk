BENCH_DIR ?= $(BUILD)/bench
BENCH_FILES ?= model/sl_model_pkg.sv tb/sl_bench_pkg.sv tb/sector_logic_tb.sv
BENCH_RTL ?= $(RTL)
BENCH_LINES := '^test \|^FIGURE\|^BENCH\|^readback of\|crossings accepted'

.PHONY: bench-gate bench-gate-bad bench-two-pass bench-two-pass-bad

# the bench's own runs in make signoff, and their bad cases
BENCH_OWN_CHECKS := bench-gate bench-two-pass
BENCH_OWN_CHECK_BAD := bench-gate-bad bench-two-pass-bad

# BENCH_INSIDE builds the pass count and the root gate probe, which sign-off's bench can't hold
# $(call bench_run,LOG,RTL FILES,PIVOT PASSES,PLUSARGS)
bench_run = $(call simulate,sector_logic_tb,-f $(CELL_MODELS) $(2) $(BENCH_FILES) $(call sim_define,BENCH_INSIDE) \
  $(call sim_parameter,PIVOT_PASSES=$(3)) $(4)) > $(1) 2>&1; \
  status=$$?; grep -h $(BENCH_LINES) $(1); \
  test $$status -eq 0 && grep -q '^BENCH PASS$$' $(1) && ! grep -q '^BENCH FAIL' $(1)

# review case R2-2 with the root gate observed
bench-gate: $(BENCH_RTL) $(BENCH_FILES) $(CELL_MODELS)
	@mkdir -p $(BENCH_DIR)/gate
	@$(call bench_run,$(BENCH_DIR)/gate/readback_reset.log,$(BENCH_RTL),1,+test=readback_reset +seed=10)

# the gate check must fail on a busy flag that is high while no access is active
$(BENCH_DIR)/gate_bad/sl_config.sv: rtl/sl_config.sv
	@mkdir -p $(@D)
	sed 's/^\(  assign handshake_busy = request_sync | core_ack | \)active;$$/\1~active;/' $< > $@
	grep -q '^  assign handshake_busy = request_sync | core_ack | ~active;$$' $@

bench-gate-bad: $(BENCH_DIR)/gate_bad/sl_config.sv $(BENCH_RTL) $(BENCH_FILES) $(CELL_MODELS)
	! { $(call bench_run,$(BENCH_DIR)/gate_bad/readback_reset.log,$(filter-out %/sl_config.sv,$(BENCH_RTL)) $<,1,\
	  +test=readback_reset +seed=10); }
	grep -q 'root gate u_core_gate still open' $(BENCH_DIR)/gate_bad/readback_reset.log
	@echo "bench-gate failed on the busy flag that holds the root gate open, as it must"

# two pivot passes: latency and interval from the workload, overruns, and review case R2-5
TWO_PASS_DIR ?= $(BENCH_DIR)/two_pass
TWO_PASS_LATENCY ?= 16
TWO_PASS_INTERVAL ?= 2.0
TWO_PASS_RUNS := workload:1 overrun:4 dropped_strobe:11

bench-two-pass: $(BENCH_RTL) $(BENCH_FILES) $(CELL_MODELS)
	@mkdir -p $(TWO_PASS_DIR)
	@failed=""; \
	for run in $(TWO_PASS_RUNS); do \
	  test=$${run%:*}; seed=$${run#*:}; \
	  { $(call bench_run,$(TWO_PASS_DIR)/$$test.log,$(BENCH_RTL),2,+test=$$test +seed=$$seed); } || failed="$$failed $$test"; \
	done; \
	latency=$$(awk '$$1 == "FIGURE" && $$2 == "latency_cycles" { print $$3 }' $(TWO_PASS_DIR)/workload.log); \
	interval=$$(awk '$$1 == "FIGURE" && $$2 == "crossing_interval_cycles" { print $$3 }' $(TWO_PASS_DIR)/workload.log); \
	if [ -z "$$latency" ]; then \
	  echo "no FIGURE latency_cycles in the workload run"; failed="$$failed latency"; \
	elif [ "$$latency" != "$(TWO_PASS_LATENCY)" ]; then \
	  echo "latency $$latency cycles, expected $(TWO_PASS_LATENCY)"; failed="$$failed latency"; \
	fi; \
	if [ -z "$$interval" ]; then \
	  echo "no FIGURE crossing_interval_cycles in the workload run"; failed="$$failed interval"; \
	elif ! awk -v got=$$interval -v wanted=$(TWO_PASS_INTERVAL) \
	    'BEGIN { exit !(got - wanted < 0.0005 && wanted - got < 0.0005) }'; then \
	  echo "crossing interval $$interval cycles, expected $(TWO_PASS_INTERVAL)"; failed="$$failed interval"; \
	fi; \
	test -z "$$failed" || { echo "bench-two-pass failed:$$failed"; exit 1; }; \
	echo "bench-two-pass: PASS"

# the two-pass check must fail where it expects the one-pass latency
bench-two-pass-bad:
	@mkdir -p $(BENCH_DIR)/two_pass_bad
	! $(MAKE) --no-print-directory bench-two-pass TWO_PASS_LATENCY=15 TWO_PASS_DIR=$(BENCH_DIR)/two_pass_bad \
	  > $(BENCH_DIR)/two_pass_bad/make.log 2>&1
	grep -q '^latency 16 cycles, expected 15$$' $(BENCH_DIR)/two_pass_bad/make.log
	@echo "bench-two-pass failed where it expected a latency of 15 cycles, as it must"
