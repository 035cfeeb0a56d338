RELEASE_1_3_CHECKS := $(BUILD)/release_1_3/checks

.PHONY: check-ring-reset-output check-ring-reset-output-bad check-handoff-constraints-bad \
  check-handoff-release check-handoff-release-bad release-1-3-own-checks

# the path from the ring reset synchronizer through the clear arcs of the ring
# output registers to ring_out_*, on the extraction of the release 1.2 layout
RING_OUTPUT_DEF ?= $(RESET_ECO_LAYOUT)/final.def
RING_OUTPUT_EXTRACTION ?= $(RESET_ECO_LAYOUT)/final_extraction.sha256
RING_OUTPUT_SDC ?= $(RESET_ECO_FUNC_SDC)
RING_OUTPUT_BUDGET ?= 16.0
RING_OUTPUT_DIR ?= $(RELEASE_1_3_CHECKS)/ring_reset_output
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
RING_OUTPUT_BAD := $(RELEASE_1_3_CHECKS)/ring_reset_output_bad

$(RING_OUTPUT_BAD)/func.sdc: $(RESET_ECO_FUNC_SDC) constraints/electrical.sdc
	@mkdir -p $(@D)
	cp constraints/electrical.sdc $(@D)/
	sed 's/^\(set_output_delay .* -max \)16\.0\( \[get_ports ring_out_\*\]\)$$/\139.0\2/' $< > $@
	grep -q '^set_output_delay .* -max 39\.0 \[get_ports ring_out_\*\]$$' $@

check-ring-reset-output-bad: $(RING_OUTPUT_BAD)/func.sdc
	! $(MAKE) --no-print-directory check-ring-reset-output RING_OUTPUT_SDC=$< RING_OUTPUT_BUDGET=39.0 \
	  RING_OUTPUT_DIR=$(RING_OUTPUT_BAD) RING_OUTPUT_CORNERS=ss_100C_1v60
	grep -q '^ring reset output: FAIL, negative slack at ss_100C_1v60$$' $(RING_OUTPUT_BAD)/ss_100C_1v60.log
	@echo "check-ring-reset-output failed on the ring output budget of 39 ns, as it must"

# views written on the release 1.2 layout from the constraints of release 1.0
# must fail the hand-off check of release 1.2
HANDOFF_1_0_CONSTRAINTS := $(BUILD)/release_1_3/handoff_1_0_constraints

check-handoff-constraints-bad:
	$(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_1_0_CONSTRAINTS) HANDOFF_SDC_func=$(FUNC_SDC) > /dev/null
	! $(MAKE) --no-print-directory check-handoff HANDOFF=$(HANDOFF_1_0_CONSTRAINTS) HANDOFF_SDC_func=$(FUNC_SDC)
	grep -q '^FAIL  sector_logic_ss_100C_1v60.lib written from $(RESET_ECO_FUNC_SDC) as sign-off reads it for func, not from $(FUNC_SDC)$$' \
	  $(HANDOFF_1_0_CONSTRAINTS)/check_handoff.log
	grep -q '^FAIL  sector_logic_func.sdc bounds ring_rst_n to 40.0 ns, as sign-off does$$' \
	  $(HANDOFF_1_0_CONSTRAINTS)/check_handoff.log
	@echo "check-handoff failed on the views written from the constraints of release 1.0, as it must"

# the views of the layout and its extraction, byte for byte those of release 1.2;
# the GDS is compared with its dates zeroed
HANDOFF_RELEASE_DIGESTS := eco/release_1_2_views.sha256
HANDOFF_DIGEST_DIR ?= $(HANDOFF)
HANDOFF_DIGEST_FILES := sector_logic.lef sector_logic.v sector_logic_pwr.v $(notdir $(HANDOFF_SPEFS) $(HANDOFF_LIBS))

check-handoff-release: scripts/gds_digest.py $(HANDOFF_RELEASE_DIGESTS) \
    $(if $(filter $(HANDOFF),$(HANDOFF_DIGEST_DIR)),$(HANDOFF_VIEWS))
	@mkdir -p $(RELEASE_1_3_CHECKS)
	cd $(HANDOFF_DIGEST_DIR) && { $(PYTHON_EXE) $(CURDIR)/scripts/gds_digest.py sector_logic.gds \
	  && sha256sum $(HANDOFF_DIGEST_FILES); } > $(CURDIR)/$(RELEASE_1_3_CHECKS)/views.sha256
	@echo "views $(HANDOFF_DIGEST_DIR)"
	@grep -v '^#' $(HANDOFF_RELEASE_DIGESTS) > $(RELEASE_1_3_CHECKS)/views_wanted.sha256
	@diff $(RELEASE_1_3_CHECKS)/views_wanted.sha256 $(RELEASE_1_3_CHECKS)/views.sha256 \
	  && echo "views identical to those of release 1.2: $$(wc -l < $(RELEASE_1_3_CHECKS)/views.sha256) files"

# the check must fail on views whose GDS and netlist are those of release 1.1
HANDOFF_RELEASE_BAD := $(RELEASE_1_3_CHECKS)/handoff_release_bad

check-handoff-release-bad: $(HANDOFF_VIEWS) $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.v
	rm -rf $(HANDOFF_RELEASE_BAD)
	mkdir -p $(HANDOFF_RELEASE_BAD)
	for view in $(HANDOFF_DIGEST_FILES); do ln -s $(CURDIR)/$(HANDOFF)/$$view $(HANDOFF_RELEASE_BAD)/$$view; done
	ln -sf $(CURDIR)/$(ECO_LAYOUT)/final.gds $(HANDOFF_RELEASE_BAD)/sector_logic.gds
	ln -sf $(CURDIR)/$(ECO_LAYOUT)/final.v $(HANDOFF_RELEASE_BAD)/sector_logic.v
	! $(MAKE) --no-print-directory check-handoff-release HANDOFF_DIGEST_DIR=$(HANDOFF_RELEASE_BAD) \
	  RELEASE_1_3_CHECKS=$(HANDOFF_RELEASE_BAD) > $(HANDOFF_RELEASE_BAD)/check.log 2>&1
	grep -c '^[<>] ' $(HANDOFF_RELEASE_BAD)/check.log | grep -qx 4
	@echo "check-handoff-release failed on the GDS and netlist of release 1.1, as it must"

# the checks that release 1.3 adds, on the layout of release 1.2
RELEASE_1_3_OWN_CHECKS := bench-both-resets bench-both-resets-netlist bench-both-resets-bad bench-release-1-3-rtl \
  bench-release-1-3-netlist \
  check-ring-reset-output check-ring-reset-output-bad check-handoff-constraints-bad check-handoff-release \
  check-handoff-release-bad

release-1-3-own-checks: $(RESET_ECO_LAYOUT)/final.gds release-1-3-sources
	@failed=""; \
	for check in $(RELEASE_1_3_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "own checks of release 1.3 failed:$$failed"; exit 1; }
