ECO_SOURCES := $(ECO)/src
ECO_PATCH := eco/ring_frame_drop.patch
ECO_COPIED := rtl model tb tests/reference
ECO_RTL := $(addprefix $(ECO_SOURCES)/,$(RTL))
ECO_BENCH_FILES := $(addprefix $(ECO_SOURCES)/,$(BENCH_FILES))
ECO_SIGNOFF_CONFIG := signoff/sector_logic_eco.toml

include tools/eco.mk

.PHONY: eco-sources eco eco-final eco-function eco-coverage eco-bench-bad eco-frozen eco-equivalence \
  eco-equivalence-swap eco-equivalence-bad eco-reference eco-reference-bad eco-own-checks

# the patch, applied to a copy of the release sources
eco-sources: $(ECO_SOURCES)/applied

$(ECO_SOURCES)/applied: $(ECO_PATCH) $(shell find $(ECO_COPIED) -type f)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)/tests
	cp -r rtl model tb $(ECO_SOURCES)/
	cp -r tests/reference $(ECO_SOURCES)/tests/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < $(ECO_PATCH)
	touch $@

$(ECO_RTL) $(ECO_BENCH_FILES) $(ECO_SOURCES)/tests/reference/reference_tb.sv: $(ECO_SOURCES)/applied ;

# the changed cones copied into the routed layout of release 1.0
FUNCTION_ECO_INPUTS := flow/function_eco.tcl flow/settings/function_eco.tcl flow/settings/kit.tcl \
  flow/settings/floorplan.tcl flow/settings/place.tcl flow/settings/route.tcl flow/settings/eco.tcl $(TIMING_INPUTS)
ECO_FINAL_SPEF := $(ECO_LAYOUT)/final_max.spef $(ECO_LAYOUT)/final_nom.spef $(ECO_LAYOUT)/final_min.spef

eco: $(ECO_LAYOUT)/eco.odb

$(ECO_LAYOUT)/eco.odb $(ECO_LAYOUT)/eco.def &: $(LAYOUT)/final.odb $(ECO_SYNTH_DIR)/sector_logic.v \
    $(FUNCTION_ECO_INPUTS)
	@mkdir -p $(ECO_LAYOUT)
	cp $(LAYOUT)/feed_points.toml $(ECO_LAYOUT)/feed_points.toml
	$(LAYOUT_ENV) ECO_LAYOUT=$(ECO_LAYOUT) START_DB=$(LAYOUT)/final.odb ECO_NETLIST=$(ECO_SYNTH_DIR)/sector_logic.v \
	  $(PNR) -exit flow/function_eco.tcl > $(ECO_LAYOUT)/function_eco.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/function_eco.log; exit 1; }
	@grep '^cone\|^cells added\|^nets added\|^slack' $(ECO_LAYOUT)/function_eco.log

eco-final: $(ECO_LAYOUT)/final.gds

$(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_FINAL_SPEF) $(ECO_LAYOUT)/final_extraction.sha256 &: \
    $(ECO_LAYOUT)/eco.odb $(FINISH_INPUTS)
	$(LAYOUT_ENV) LAYOUT=$(ECO_LAYOUT) $(PNR) -exit flow/finish.tcl > $(ECO_LAYOUT)/finish.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/finish.log; exit 1; }
	cd $(ECO_LAYOUT) && sha256sum final.def $(notdir $(ECO_FINAL_SPEF)) > final_extraction.sha256
	@grep '^slack\|^instances\|^Design area\|^antenna\|check_drc' $(ECO_LAYOUT)/finish.log

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def flow/gds.py $(SRAM_VIEWS)
	$(PYTHON_EXE) flow/gds.py --def $< $(GDS_INPUTS) --out $@

# the patched bench, coverage of the patched RTL and the frozen parts of the layout
eco-function: $(ECO_SOURCES)/applied
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(ECO)/ci/function

eco-coverage: $(ECO_SOURCES)/applied
	signoff run $(ECO_SIGNOFF_CONFIG) --only coverage --out $(ECO)/ci/coverage

eco-frozen: $(ECO_LAYOUT)/final.gds
	signoff run $(ECO_SIGNOFF_CONFIG) --only frozen -v --out $(ECO)/ci/frozen

# the new ring run must fail on the release RTL, at the node's first dropped byte
ECO_BENCH_BAD := $(ECO)/bench_bad

eco-bench-bad: $(ECO_SOURCES)/applied $(CELL_MODELS)
	@mkdir -p $(ECO_BENCH_BAD)
	$(call simulate,sector_logic_tb,-f $(CELL_MODELS) $(RTL) $(ECO_BENCH_FILES) +test=ring_reset_release +seed=11) \
	  > $(ECO_BENCH_BAD)/ring_reset_release.log 2>&1 || true
	! grep -q '^BENCH PASS' $(ECO_BENCH_BAD)/ring_reset_release.log
	grep -m 1 '^BENCH FAIL' $(ECO_BENCH_BAD)/ring_reset_release.log
	grep -q '^BENCH FAIL .*: hop count 0 with its hop byte at edge k+2: byte 0 leaves with ring_out_frame 1' \
	  $(ECO_BENCH_BAD)/ring_reset_release.log
	@echo "the ring reset release run failed on the release 1.0 RTL, as it must"

# the routed netlist of the change against the patched RTL, and the release's
# routed netlist, which the patched RTL must reject at the ring_out_frame port
ECO_EQUIVALENCE_VARS := RTL="$(ECO_RTL)" EQUIVALENCE_DIR=$(ECO)/equivalence EQUIVALENCE_BAD_DIR=$(ECO)/equivalence_bad

eco-equivalence: $(ECO_LAYOUT)/final.v $(ECO_SOURCES)/applied
	$(MAKE) --no-print-directory equivalence $(ECO_EQUIVALENCE_VARS) EQUIVALENCE_NETLIST=$(ECO_LAYOUT)/final.v

eco-equivalence-swap: $(ECO_LAYOUT)/final.v $(ECO_SOURCES)/applied
	$(MAKE) --no-print-directory equivalence-bad $(ECO_EQUIVALENCE_VARS) EQUIVALENCE_NETLIST=$(ECO_LAYOUT)/final.v

eco-equivalence-bad: $(LAYOUT)/final.v $(ECO_SOURCES)/applied
	! $(MAKE) --no-print-directory equivalence RTL="$(ECO_RTL)" EQUIVALENCE_DIR=$(ECO)/equivalence_release \
	  EQUIVALENCE_NETLIST=$(LAYOUT)/final.v
	test "$$(cat $(ECO)/equivalence_release/status)" -eq 1
	grep -Eq '"golden" *: *"ring_out_frame"' $(ECO)/equivalence_release/report.json
	@echo "equivalence failed on the release 1.0 layout against the patched RTL, as it must"

# the IHP reference of the patched RTL against the routed netlist of the change
ECO_REFERENCE_VARS := REFERENCE_DIR=$(ECO)/reference REFERENCE_SKY130=$(ECO_LAYOUT)/final.v \
  REFERENCE_TB=$(ECO_SOURCES)/tests/reference/reference_tb.sv \
  RTL_REFERENCE="$(addprefix $(ECO_SOURCES)/,rtl/sl_pkg.sv $(RTL_IHP) $(RTL_UNITS) rtl/sector_logic.sv)"

eco-reference: $(ECO_LAYOUT)/final.v $(ECO_SOURCES)/applied
	$(MAKE) --no-print-directory reference $(ECO_REFERENCE_VARS)

eco-reference-bad: $(ECO_LAYOUT)/final.v $(ECO_SOURCES)/applied
	$(MAKE) --no-print-directory reference_bad $(ECO_REFERENCE_VARS)

# the project's own checks on the layout of the change; the floorplan check
# judges a starting placement, and the change has none of its own, so it reads
# the placement of release 1.0, whose floorplan the frozen check holds
ECO_CHECK_VARS := SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) CHECKS=$(ECO)/checks BENCH_DIR=$(ECO)/bench \
  BENCH_RTL="$(ECO_RTL)" BENCH_FILES="$(ECO_BENCH_FILES)" \
  IDLE_BENCH="$(ECO_SOURCES)/rtl/sl_pkg.sv $(ECO_BENCH_FILES)" \
  LAYOUT_DEF=$(ECO_LAYOUT)/final.def FLOORPLAN_LOG=$(ECO)/checks/check_floorplan.log \
  LAYOUT_ENV="$(LAYOUT_ENV) LAYOUT=$(ECO_LAYOUT)" CHECK_LAYOUT_DB=$(ECO_LAYOUT)/final.odb \
  CHECK_LAYOUT_DIR=$(ECO)/checks/layout CHECK_LAYOUT_BAD=$(ECO)/checks/layout_bad \
  CHECK_LAYOUT_DRC="eco_drc.rpt final_drc.rpt" XPROP_NETLIST=$(ECO_LAYOUT)/final.v \
  SKEW_EXTRACTION=$(ECO_LAYOUT)/final_extraction.sha256 SRAM_SLEW_EXTRACTION=$(ECO_LAYOUT)/final_extraction.sha256 \
  IDLE_DESIGN=$(ECO_LAYOUT)/final.v IDLE_SPEF=$(ECO_LAYOUT)/final_nom.spef
ECO_OWN_CHECKS := check-floorplan check-layout checks check-handoff bench-gate bench-two-pass
ECO_OWN_CHECK_BAD := check-floorplan-bad check-layout-bad check-xprop-bad check-scan-bad check-skew-bad \
  check-sram-slew-bad check-idle-bad check-handoff-bad bench-gate-bad bench-two-pass-bad

eco-own-checks: $(ECO_LAYOUT)/final.gds $(ECO_SOURCES)/applied
	@mkdir -p $(ECO)/checks
	@failed=""; \
	for check in $(ECO_OWN_CHECKS) $(ECO_OWN_CHECK_BAD); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	for check in eco-equivalence eco-equivalence-swap eco-equivalence-bad eco-reference eco-reference-bad eco-bench-bad; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "own checks of the change failed:$$failed"; exit 1; }

# the layout gate on the change, for continuous integration
.PHONY: eco-check-layout eco-check-layout-bad
eco-check-layout: $(ECO_LAYOUT)/final.gds
	$(MAKE) --no-print-directory check-layout $(ECO_CHECK_VARS)

eco-check-layout-bad: $(ECO_LAYOUT)/final.gds
	$(MAKE) --no-print-directory check-layout-bad $(ECO_CHECK_VARS)
