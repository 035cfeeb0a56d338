HANDOFF_SOURCE ?= $(LAYOUT)
HANDOFF ?= $(BUILD)/handoff
HANDOFF_BAD ?= $(BUILD)/handoff_bad
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_EXTREMES := max nom min
HANDOFF_MODES := func shift capture
HANDOFF_SDC_func ?= $(FUNC_SDC)
HANDOFF_SDC_shift := $(SHIFT_SDC)
HANDOFF_SDC_capture := $(CAPTURE_SDC)
HANDOFF_CONFIG ?= $(SIGNOFF_CONFIG)
HANDOFF_ENV := $(LAYOUT_ENV) LAYOUT=$(HANDOFF_SOURCE) HANDOFF=$(HANDOFF) THREADS=$(HANDOFF_THREADS)

HANDOFF_LAYOUT := $(HANDOFF)/sector_logic.lef $(HANDOFF)/sector_logic.v $(HANDOFF)/sector_logic_pwr.v
HANDOFF_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF)/sector_logic_%.lib)
HANDOFF_SPEFS := $(HANDOFF_EXTREMES:%=$(HANDOFF)/sector_logic_%.spef)
HANDOFF_SDCS := $(HANDOFF_MODES:%=$(HANDOFF)/sector_logic_%.sdc)
HANDOFF_RECORD := $(HANDOFF)/sector_logic_constraints.txt
HANDOFF_VIEWS := $(HANDOFF)/sector_logic.gds $(HANDOFF_LAYOUT) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) \
  $(HANDOFF_RECORD)
HANDOFF_MODEL_SOURCES := $(HANDOFF_SDC_func) constraints/electrical.sdc
HANDOFF_MODEL_SDC := $(HANDOFF)/model_constraints/$(notdir $(HANDOFF_SDC_func))
HANDOFF_SPEF_SOURCES := $(HANDOFF_EXTREMES:%=$(HANDOFF_SOURCE)/final_%.spef)

.PHONY: handoff check-handoff check-handoff-bad check-handoff-constraints-bad

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS) | awk '{ printf "%12d  %s\n", $$5, $$NF }'

$(HANDOFF)/sector_logic.gds: $(HANDOFF_SOURCE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sector_logic_%.spef: $(HANDOFF_SOURCE)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LAYOUT) &: $(HANDOFF_SOURCE)/final.odb flow/handoff.tcl flow/settings/kit.tcl flow/settings/finish.tcl
	@mkdir -p $(HANDOFF)
	$(HANDOFF_ENV) $(PNR) -exit flow/handoff.tcl > $(HANDOFF)/handoff.log 2>&1 \
	  || { tail -20 $(HANDOFF)/handoff.log; exit 1; }
	@grep '^supply pin\|^abstract\|^netlist' $(HANDOFF)/handoff.log

# timing models from the release's functional constraints without drivers and loads
$(HANDOFF_MODEL_SDC): $(HANDOFF_MODEL_SOURCES)
	rm -rf $(@D)
	@mkdir -p $(@D)
	for sdc in $^; do sed '/^[[:space:]]*\(set_driving_cell\|set_load\)[[:space:]]/d' $$sdc > $(@D)/$$(basename $$sdc); done
	@! grep -n 'set_driving_cell\|set_load' $(@D)/*.sdc

$(HANDOFF)/sector_logic_%.lib: $(HANDOFF_SOURCE)/final.odb $(HANDOFF_SPEF_SOURCES) $(HANDOFF_MODEL_SDC) flow/handoff_model.tcl \
    flow/settings/kit.tcl $(SRAM_VIEWS)
	$(HANDOFF_ENV) CORNER=$* MODEL_SDC=$(HANDOFF_MODEL_SDC) MODEL=$@ $(PNR) -exit flow/handoff_model.tcl \
	  > $(HANDOFF)/model_$*.log 2>&1 || { tail -20 $(HANDOFF)/model_$*.log; exit 1; }
	@grep '^corner' $(HANDOFF)/model_$*.log

# constraints of each mode as read after the tree
$(HANDOFF)/sector_logic_%.sdc: $(HANDOFF_SOURCE)/final.odb $(HANDOFF_SPEF_SOURCES) $(TIMING_INPUTS) $(HANDOFF_SDC_func) \
    flow/handoff_sdc.tcl $(SRAM_VIEWS)
	@mkdir -p $(@D)
	$(HANDOFF_ENV) MODE=$* MODE_SDC=$(HANDOFF_SDC_$*) MODE_OUT=$@ $(PNR) -exit flow/handoff_sdc.tcl \
	  > $(HANDOFF)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF)/sdc_$*.log; exit 1; }
	@grep '^mode' $(HANDOFF)/sdc_$*.log

# the constraints that each view was written from, with their digests
$(HANDOFF_RECORD): $(HANDOFF_MODEL_SOURCES) $(HANDOFF_SDC_shift) $(HANDOFF_SDC_capture) constraints/test.sdc
	@mkdir -p $(@D)
	{ $(foreach corner,$(HANDOFF_CORNERS),echo "sector_logic_$(corner).lib $$(sha256sum $(HANDOFF_SDC_func))";) \
	  $(foreach mode,$(HANDOFF_MODES),echo "sector_logic_$(mode).sdc $$(sha256sum $(HANDOFF_SDC_$(mode)))";) \
	  for sdc in constraints/electrical.sdc constraints/test.sdc; do echo "sourced $$(sha256sum $$sdc)"; done; } > $@
	cat $@

# a copy in another folder is checked as it stands, without building the views
HANDOFF_CHECK_DIR ?= $(HANDOFF)

check-handoff: $(if $(filter $(HANDOFF),$(HANDOFF_CHECK_DIR)),$(HANDOFF_VIEWS) $(HANDOFF_SOURCE)/final.def) scripts/check_handoff.py
	@echo "views $(HANDOFF_CHECK_DIR)"
	@$(PYTHON_EXE) scripts/check_handoff.py --dir $(HANDOFF_CHECK_DIR) --def $(HANDOFF_SOURCE)/final.def \
	  --config $(HANDOFF_CONFIG) \
	  > $(HANDOFF_CHECK_DIR)/check_handoff.log 2>&1; \
	  status=$$?; grep '^pass\|^FAIL\|^info\|^handoff check' $(HANDOFF_CHECK_DIR)/check_handoff.log; \
	  test $$status -eq 0 || grep -q '^handoff check: FAIL' $(HANDOFF_CHECK_DIR)/check_handoff.log \
	    || tail -5 $(HANDOFF_CHECK_DIR)/check_handoff.log; \
	  test $$status -eq 0 && tail -1 $(HANDOFF_CHECK_DIR)/check_handoff.log | grep -q '^handoff check: PASS$$'

# the check must fail on a copy whose abstract lacks one pin, whose fast model
# is the slow one and whose met3 pin shapes are missing from the drawing datatype
$(HANDOFF_BAD)/sector_logic.lef: $(HANDOFF_VIEWS) tests/cases/handoff_bad.py
	$(PYTHON_EXE) tests/cases/handoff_bad.py $(HANDOFF) $(HANDOFF_BAD)

check-handoff-bad: $(HANDOFF_BAD)/sector_logic.lef
	! $(MAKE) --no-print-directory check-handoff HANDOFF_CHECK_DIR=$(HANDOFF_BAD)
	grep -q '^FAIL  every port of sector_logic.v is a pin of the abstract: 1 missing, cand_first\[3\]$$' \
	  $(HANDOFF_BAD)/check_handoff.log
	grep -q '^FAIL  ff_n40C_1v95 model is at 100 C and 1.60 V$$' $(HANDOFF_BAD)/check_handoff.log
	grep -q '^FAIL  ff_n40C_1v95 clock-to-output smaller than ss_100C_1v60 on every cand_\* output: 49 not smaller' \
	  $(HANDOFF_BAD)/check_handoff.log
	grep -q '^FAIL  every pin shape of the GDS is drawn on datatype 20 as well, not on 70/16$$' \
	  $(HANDOFF_BAD)/check_handoff.log
	@echo "check-handoff failed on the copy with a pin missing, the slow model as the fast one and met3 pins undrawn, as it must"

# views written from constraints that bound ring_rst_n at a whole ring period,
# as those of release 1.0 did, must fail the hand-off check
HANDOFF_OLD_CONSTRAINTS := $(BUILD)/handoff_old_constraints
HANDOFF_OLD_SDC := $(HANDOFF_OLD_CONSTRAINTS)/constraints/func.sdc

$(HANDOFF_OLD_SDC): $(FUNC_SDC) constraints/electrical.sdc
	@mkdir -p $(@D)
	cp constraints/electrical.sdc $(@D)/
	sed 's/^set_max_delay 10\.0 \(-ignore_clock_latency -from \[get_ports ring_rst_n\]\)$$/set_max_delay 40.0 \1/' $< > $@
	grep -q '^set_max_delay 40\.0 -ignore_clock_latency -from \[get_ports ring_rst_n\]$$' $@

check-handoff-constraints-bad: $(HANDOFF_OLD_SDC)
	$(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_OLD_CONSTRAINTS) HANDOFF_SDC_func=$(HANDOFF_OLD_SDC) > /dev/null
	! $(MAKE) --no-print-directory check-handoff HANDOFF=$(HANDOFF_OLD_CONSTRAINTS) HANDOFF_SDC_func=$(HANDOFF_OLD_SDC)
	grep -q '^FAIL  sector_logic_ss_100C_1v60.lib written from $(FUNC_SDC) as sign-off reads it for func, not from $(HANDOFF_OLD_SDC)$$' \
	  $(HANDOFF_OLD_CONSTRAINTS)/check_handoff.log
	grep -q '^FAIL  sector_logic_func.sdc bounds ring_rst_n to 40.0 ns, as sign-off does$$' \
	  $(HANDOFF_OLD_CONSTRAINTS)/check_handoff.log
	@echo "check-handoff failed on the views written from constraints that bound ring_rst_n at 40 ns, as it must"
