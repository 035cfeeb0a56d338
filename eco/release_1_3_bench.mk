RELEASE_1_3 := $(BUILD)/release_1_3
RELEASE_1_3_SOURCES := $(RELEASE_1_3)/src
RELEASE_1_3_PATCH := eco/release_1_3_bench.patch
RELEASE_1_3_BENCH := $(RELEASE_1_3)/bench
RELEASE_1_3_RTL := $(addprefix $(RELEASE_1_3_SOURCES)/,$(RTL))
RELEASE_1_3_BENCH_FILES := $(addprefix $(RELEASE_1_3_SOURCES)/,$(BENCH_FILES))
RELEASE_1_3_LINES := '^test \|^FIGURE\|^BENCH\|^case \|^handshake span\|^both resets'
RELEASE_1_3_RTL_RUNS := ring_reset_assert:12 ring_reset_release:11 resets:5
BOTH_RESETS_SEED := 3

.PHONY: release-1-3-sources bench-both-resets bench-both-resets-netlist bench-both-resets-bad bench-release-1-3-rtl \
  bench-release-1-3-netlist

# the bench of release 1.2 with the run both_resets_transfer, on a copy of its sources
release-1-3-sources: $(RELEASE_1_3_SOURCES)/applied

$(RELEASE_1_3_SOURCES)/applied: $(RESET_ECO_SOURCES)/applied $(RELEASE_1_3_PATCH)
	rm -rf $(RELEASE_1_3_SOURCES)
	mkdir -p $(RELEASE_1_3)
	cp -r $(RESET_ECO_SOURCES) $(RELEASE_1_3_SOURCES)
	rm $(RELEASE_1_3_SOURCES)/applied
	patch -p1 --no-backup-if-mismatch -d $(RELEASE_1_3_SOURCES) < $(RELEASE_1_3_PATCH)
	diff -r $(RESET_ECO_SOURCES)/rtl $(RELEASE_1_3_SOURCES)/rtl
	touch $@

$(RELEASE_1_3_RTL) $(RELEASE_1_3_BENCH_FILES): $(RELEASE_1_3_SOURCES)/applied ;

# $(call release_1_3_run,LOG,DESIGN FILES AND OPTIONS,PLUSARGS)
release_1_3_run = $(call simulate,sector_logic_tb,-f $(CELL_MODELS) $(2) $(RELEASE_1_3_BENCH_FILES) $(3)) > $(1) 2>&1; \
  status=$$?; grep -h $(RELEASE_1_3_LINES) $(1); \
  test $$status -eq 0 && grep -q '^BENCH PASS$$' $(1) && ! grep -q '^BENCH FAIL' $(1)

# every register of the RTL starts from a random two-state value
BOTH_RESETS_RTL = $(call sim_define,BENCH_INSIDE) $(call sim_random_start,$(BOTH_RESETS_SEED),sector_logic)
BOTH_RESETS_ARGS := +test=both_resets_transfer +seed=$(BOTH_RESETS_SEED)

bench-both-resets: $(RELEASE_1_3_RTL) $(RELEASE_1_3_BENCH_FILES) $(CELL_MODELS)
	@mkdir -p $(RELEASE_1_3_BENCH)
	@$(call release_1_3_run,$(RELEASE_1_3_BENCH)/both_resets_transfer.log,$(RELEASE_1_3_RTL) $(BOTH_RESETS_RTL),\
	  $(BOTH_RESETS_ARGS))

# The routed netlist starts from unknown values and is built without
# BENCH_INSIDE. It is not a prerequisite, so that the run never starts a
# layout build, and a missing netlist fails the run.
bench-both-resets-netlist: $(RELEASE_1_3_BENCH_FILES) $(CELL_MODELS)
	@test -f $(RESET_ECO_LAYOUT)/final.v || { echo "no netlist $(RESET_ECO_LAYOUT)/final.v"; exit 1; }
	@mkdir -p $(RELEASE_1_3_BENCH)
	@$(call release_1_3_run,$(RELEASE_1_3_BENCH)/both_resets_transfer_netlist.log,\
	  $(RESET_ECO_LAYOUT)/final.v $(RELEASE_1_3_SOURCES)/rtl/sl_pkg.sv,$(BOTH_RESETS_ARGS))

# The run must fail where the core reset synchronizer has lost its second
# stage. The core then leaves reset one edge early and accepts a strobe
# sampled at edge c+1, which the runs of release 1.2 never send.
RELEASE_1_3_BAD := $(RELEASE_1_3)/bench_bad

$(RELEASE_1_3_BAD)/sl_reset_sync.sv: $(RELEASE_1_3_SOURCES)/rtl/sky130/sl_reset_sync.sv
	@mkdir -p $(@D)
	sed 's/^      \.D   (first),$$/      .D   (rst_n),/' $< > $@
	! grep -q '^      \.D   (first),$$' $@

bench-both-resets-bad: $(RELEASE_1_3_BAD)/sl_reset_sync.sv $(RELEASE_1_3_RTL) $(RELEASE_1_3_BENCH_FILES) $(CELL_MODELS)
	! { $(call release_1_3_run,$(RELEASE_1_3_BAD)/both_resets_transfer.log,\
	  $(filter-out %/sl_reset_sync.sv,$(RELEASE_1_3_RTL)) $< $(BOTH_RESETS_RTL),$(BOTH_RESETS_ARGS)); }
	grep -m 1 '^BENCH FAIL' $(RELEASE_1_3_BAD)/both_resets_transfer.log \
	  | grep -q ': cand_strobe high without an accepted strobe 15 cycles before$$'
	@echo "bench-both-resets failed on a core reset synchronizer of one stage, as it must"

# the ring reset runs of release 1.2 with the changed bench
bench-release-1-3-rtl: $(RELEASE_1_3_RTL) $(RELEASE_1_3_BENCH_FILES) $(CELL_MODELS)
	@mkdir -p $(RELEASE_1_3_BENCH)
	@failed=""; \
	for run in $(RELEASE_1_3_RTL_RUNS); do \
	  test=$${run%:*}; seed=$${run#*:}; \
	  { $(call release_1_3_run,$(RELEASE_1_3_BENCH)/$$test.log,$(RELEASE_1_3_RTL) $(call sim_define,BENCH_INSIDE),\
	    +test=$$test +seed=$$seed); } || failed="$$failed $$test"; \
	done; \
	test -z "$$failed" || { echo "bench-release-1-3-rtl failed:$$failed"; exit 1; }; \
	echo "bench-release-1-3-rtl: PASS"

# the same runs on the routed netlist of release 1.2, which starts from unknown values
bench-release-1-3-netlist: $(RELEASE_1_3_BENCH_FILES) $(CELL_MODELS)
	@test -f $(RESET_ECO_LAYOUT)/final.v || { echo "no netlist $(RESET_ECO_LAYOUT)/final.v"; exit 1; }
	@mkdir -p $(RELEASE_1_3_BENCH)
	@failed=""; \
	for run in $(RELEASE_1_3_RTL_RUNS); do \
	  test=$${run%:*}; seed=$${run#*:}; \
	  { $(call release_1_3_run,$(RELEASE_1_3_BENCH)/$${test}_netlist.log,\
	    $(RESET_ECO_LAYOUT)/final.v $(RELEASE_1_3_SOURCES)/rtl/sl_pkg.sv,+test=$$test +seed=$$seed); } \
	    || failed="$$failed $$test"; \
	done; \
	test -z "$$failed" || { echo "bench-release-1-3-netlist failed:$$failed"; exit 1; }; \
	echo "bench-release-1-3-netlist: PASS"
