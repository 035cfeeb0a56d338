BENCH_DIR ?= $(BUILD)/bench
BENCH_FILES ?= model/sl_model_pkg.sv tb/sl_bench_pkg.sv tb/sector_logic_tb.sv
BENCH_RTL ?= $(RTL)
BENCH_LINES := '^test \|^end of test\|^FIGURE\|^BENCH\|^readback of\|crossings accepted\|^both resets'

.PHONY: bench-gate bench-gate-bad bench-two-pass bench-two-pass-bad bench-mask-race-bad bench-both-resets bench-both-resets-bad \
  bench-ring-reset-bad bench-netlist bench-netlist-bad

# the bench's own runs in make signoff, and their bad cases
BENCH_OWN_CHECKS := bench-gate bench-two-pass bench-both-resets bench-netlist
BENCH_OWN_CHECK_BAD := bench-gate-bad bench-two-pass-bad bench-mask-race-bad bench-both-resets-bad bench-ring-reset-bad bench-netlist-bad

# the runs that CI takes; the netlist runs read the routed netlist, so CI
# takes them after make final
BENCH_CI_CHECKS := bench-gate bench-gate-bad bench-two-pass bench-two-pass-bad bench-mask-race-bad bench-both-resets bench-both-resets-bad \
  bench-ring-reset-bad bench-netlist bench-netlist-bad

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

# two pivot passes: latency and interval from the workload, overruns, review
# case R2-5, and mask writes between the two passes of a crossing
TWO_PASS_DIR ?= $(BENCH_DIR)/two_pass
TWO_PASS_LATENCY ?= 16
TWO_PASS_INTERVAL ?= 2.0
TWO_PASS_RUNS := workload:1 overrun:4 dropped_strobe:11 mask_race:1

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

# mask_race must fail on a copy of the RTL whose two-pass build masks the hits
# behind the input registers, where the second pass reads the mask one edge later
$(BENCH_DIR)/mask_race_bad/sl_hit_capture.sv: rtl/sl_hit_capture.sv
	@mkdir -p $(@D)
	sed 's/^  if (PIVOT_PASSES > 1) begin : g_input_mask$$/  if (0) begin : g_input_mask/' $< > $@
	grep -q '^  if (0) begin : g_input_mask$$' $@

$(BENCH_DIR)/mask_race_bad/sl_coincidence.sv: rtl/sl_coincidence.sv
	@mkdir -p $(@D)
	sed 's/^  if (PIVOT_PASSES > 1) begin : g_masked_input$$/  if (0) begin : g_masked_input/' $< > $@
	grep -q '^  if (0) begin : g_masked_input$$' $@

bench-mask-race-bad: $(BENCH_DIR)/mask_race_bad/sl_hit_capture.sv $(BENCH_DIR)/mask_race_bad/sl_coincidence.sv \
    $(BENCH_RTL) $(BENCH_FILES) $(CELL_MODELS)
	! { $(call bench_run,$(BENCH_DIR)/mask_race_bad/mask_race.log,\
	  $(filter-out %/sl_hit_capture.sv %/sl_coincidence.sv,$(BENCH_RTL)) $(wordlist 1,2,$^),2,+test=mask_race +seed=1); }
	grep -q '^BENCH FAIL .*crossing of cycle' $(BENCH_DIR)/mask_race_bad/mask_race.log
	@echo "mask_race failed on the two-pass build with the masks behind the input registers, as it must"

# both resets in each cycle of a transfer, every register of the RTL from a random two-state start
BOTH_RESETS_SEED := 3
BOTH_RESETS_ARGS := +test=both_resets_transfer +seed=$(BOTH_RESETS_SEED)
BOTH_RESETS_START = $(call sim_random_start,$(BOTH_RESETS_SEED),sector_logic)

bench-both-resets: $(BENCH_RTL) $(BENCH_FILES) $(CELL_MODELS)
	@mkdir -p $(BENCH_DIR)/both_resets
	@$(call bench_run,$(BENCH_DIR)/both_resets/both_resets_transfer.log,$(BENCH_RTL) $(BOTH_RESETS_START),1,\
	  $(BOTH_RESETS_ARGS))

# The run must fail where the reset synchronizer has lost its second stage.
# The core then leaves reset one edge early and accepts a strobe sampled at
# edge c+1, which no other run sends.
$(BENCH_DIR)/both_resets_bad/sl_reset_sync.sv: rtl/sky130/sl_reset_sync.sv
	@mkdir -p $(@D)
	sed 's/^    \.D   (first),$$/    .D   (rst_n),/' $< > $@
	! grep -q '^    \.D   (first),$$' $@

bench-both-resets-bad: $(BENCH_DIR)/both_resets_bad/sl_reset_sync.sv $(BENCH_RTL) $(BENCH_FILES) $(CELL_MODELS)
	! { $(call bench_run,$(BENCH_DIR)/both_resets_bad/both_resets_transfer.log,\
	  $(filter-out %/sl_reset_sync.sv,$(BENCH_RTL)) $< $(BOTH_RESETS_START),1,$(BOTH_RESETS_ARGS)); }
	grep -m 1 '^BENCH FAIL' $(BENCH_DIR)/both_resets_bad/both_resets_transfer.log \
	  | grep -q ': cand_strobe high without an accepted strobe 15 cycles before$$'
	@echo "bench-both-resets failed on a reset synchronizer of one stage, as it must"

# The ring reset assertion run of the sign-off bench must fail where the ring
# reset bypasses its synchronizer, as in test mode, and clears the ring
# registers at the moment ring_rst_n falls.
$(BENCH_DIR)/ring_reset_bad/sector_logic.sv: rtl/sector_logic.sv
	@mkdir -p $(@D)
	sed '/^  sl_reset_sync u_ring_reset_sync (/,/^  );/ s/^    \.test_mode  (test_mode),$$/    .test_mode  (1'"'"'b1),/' \
	  $< > $@
	grep -q "^    \.test_mode  (1'b1),$$" $@

bench-ring-reset-bad: $(BENCH_DIR)/ring_reset_bad/sector_logic.sv $(BENCH_RTL) $(BENCH_FILES) $(CELL_MODELS)
	! { $(call bench_run,$(BENCH_DIR)/ring_reset_bad/ring_reset_assert.log,\
	  $(filter-out %/sector_logic.sv,$(BENCH_RTL)) $<,1,+test=ring_reset_assert +seed=12); }
	grep -m 1 '^BENCH FAIL' $(BENCH_DIR)/ring_reset_bad/ring_reset_assert.log \
	  | grep -q ': ring outputs changed to frame 0 data 00 [0-9.]* ns after a ring_clk rising edge$$'
	@echo "the ring reset assertion run failed on a ring reset that clears the ring registers at once, as it must"

# The reset runs on the routed netlist, which starts from unknown values and
# is built without BENCH_INSIDE. The netlist is no prerequisite, so that these
# runs never start a layout build, and a missing netlist fails them.
BENCH_NETLIST ?= $(LAYOUT)/final.v
BENCH_NETLIST_DIR ?= $(BENCH_DIR)/netlist
BENCH_NETLIST_RUNS ?= both_resets_transfer:3 ring_reset_assert:12 ring_reset_release:11 resets:5

bench-netlist: $(BENCH_FILES) $(CELL_MODELS)
	@test -f $(BENCH_NETLIST) || { echo "no netlist $(BENCH_NETLIST); make final writes it"; exit 1; }
	@mkdir -p $(BENCH_NETLIST_DIR)
	@echo "netlist $(BENCH_NETLIST)"
	@failed=""; \
	for run in $(BENCH_NETLIST_RUNS); do \
	  test=$${run%:*}; seed=$${run#*:}; \
	  $(call simulate,sector_logic_tb,-f $(CELL_MODELS) $(BENCH_NETLIST) rtl/sl_pkg.sv $(BENCH_FILES) \
	    +test=$$test +seed=$$seed) > $(BENCH_NETLIST_DIR)/$$test.log 2>&1; \
	  status=$$?; grep -h $(BENCH_LINES) $(BENCH_NETLIST_DIR)/$$test.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS$$' $(BENCH_NETLIST_DIR)/$$test.log \
	    && ! grep -q '^BENCH FAIL' $(BENCH_NETLIST_DIR)/$$test.log || failed="$$failed $$test"; \
	done; \
	test -z "$$failed" || { echo "bench-netlist failed:$$failed"; exit 1; }; \
	echo "bench-netlist: PASS"

# The runs must fail without a netlist, and on a copy of the netlist whose
# ring reset bypass is held in test mode. The copy is written here and not
# by a rule, since a rule on the netlist could start a layout build.
BENCH_NETLIST_BAD := $(BENCH_DIR)/netlist_bad

bench-netlist-bad: $(BENCH_FILES) $(CELL_MODELS)
	@mkdir -p $(BENCH_NETLIST_BAD)
	! $(MAKE) --no-print-directory bench-netlist BENCH_NETLIST=$(BENCH_NETLIST_BAD)/missing.v \
	  BENCH_NETLIST_DIR=$(BENCH_NETLIST_BAD) > $(BENCH_NETLIST_BAD)/missing.log 2>&1
	grep -q '^no netlist $(BENCH_NETLIST_BAD)/missing.v; make final writes it$$' $(BENCH_NETLIST_BAD)/missing.log
	@test -f $(BENCH_NETLIST) || { echo "no netlist $(BENCH_NETLIST); make final writes it"; exit 1; }
	sed '/^ sky130_fd_sc_hd__mux2_[0-9]* \\u_ring_reset_sync\.u_bypass /,/;$$/ s/\.S([^)]*)/.S(1'"'"'b1)/' \
	  $(BENCH_NETLIST) > $(BENCH_NETLIST_BAD)/final.v
	test "$$(diff $(BENCH_NETLIST) $(BENCH_NETLIST_BAD)/final.v | grep -c '^>')" -eq 1
	! $(MAKE) --no-print-directory bench-netlist BENCH_NETLIST=$(BENCH_NETLIST_BAD)/final.v \
	  BENCH_NETLIST_DIR=$(BENCH_NETLIST_BAD) BENCH_NETLIST_RUNS=ring_reset_assert:12 > $(BENCH_NETLIST_BAD)/make.log 2>&1
	grep -m 1 '^BENCH FAIL' $(BENCH_NETLIST_BAD)/ring_reset_assert.log \
	  | grep -q ': ring outputs changed to frame 0 data 00 [0-9.]* ns after a ring_clk rising edge$$'
	@echo "bench-netlist failed without a netlist and on the netlist whose ring reset skips its synchronizer, as it must"
