RESET_ECO_SOURCES := $(RESET_ECO)/src
RESET_ECO_PATCH := eco/ring_reset_sync.patch
RESET_ECO_RTL := $(addprefix $(RESET_ECO_SOURCES)/,$(RTL))
RESET_ECO_BENCH_FILES := $(addprefix $(RESET_ECO_SOURCES)/,$(BENCH_FILES))
RESET_ECO_SIGNOFF_CONFIG := signoff/sector_logic_reset_eco.toml

# the functional constraints of release 1.2, which bound the ring reset to
# its synchronizer's first stage; the other modes are those of release 1.0
RESET_ECO_LAYOUT_ENV := $(LAYOUT_ENV) LAYOUT=$(RESET_ECO_LAYOUT) SDC=$(RESET_ECO_FUNC_SDC)

include tools/reset_eco.mk

.PHONY: reset-eco-sources reset-eco reset-eco-final reset-eco-function reset-eco-coverage reset-eco-bench-bad \
  reset-eco-frozen reset-eco-equivalence reset-eco-equivalence-swap reset-eco-equivalence-bad reset-eco-reference \
  reset-eco-reference-bad reset-eco-own-checks reset-eco-check-layout reset-eco-check-layout-bad

# both patches, in release order, applied to a copy of the release sources
reset-eco-sources: $(RESET_ECO_SOURCES)/applied

$(RESET_ECO_SOURCES)/applied: $(ECO_PATCH) $(RESET_ECO_PATCH) $(shell find $(ECO_COPIED) -type f)
	rm -rf $(RESET_ECO_SOURCES)
	mkdir -p $(RESET_ECO_SOURCES)/tests
	cp -r rtl model tb $(RESET_ECO_SOURCES)/
	cp -r tests/reference $(RESET_ECO_SOURCES)/tests/
	patch -p1 --no-backup-if-mismatch -d $(RESET_ECO_SOURCES) < $(ECO_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(RESET_ECO_SOURCES) < $(RESET_ECO_PATCH)
	touch $@

$(RESET_ECO_RTL) $(RESET_ECO_BENCH_FILES) $(RESET_ECO_SOURCES)/tests/reference/reference_tb.sv: $(RESET_ECO_SOURCES)/applied ;

# the synchronizer's pins rewired on the routed layout of release 1.1: a
# scratch session routes the changed wiring, the splice writes it into the
# release DEF, and the result is read back as the change's database; the
# scratch routing is pinned to four threads, at which it was judged
RESET_ECO_THREADS := 4
RESET_ECO_INPUTS := flow/reset_eco_route.tcl flow/reset_eco_splice.py flow/reset_eco_db.tcl \
  flow/settings/reset_eco.tcl flow/settings/kit.tcl
RESET_ECO_FINAL_SPEF := $(RESET_ECO_LAYOUT)/final_max.spef $(RESET_ECO_LAYOUT)/final_nom.spef \
  $(RESET_ECO_LAYOUT)/final_min.spef

reset-eco: $(RESET_ECO_LAYOUT)/eco.odb

$(RESET_ECO_LAYOUT)/eco.odb $(RESET_ECO_LAYOUT)/eco.def &: $(ECO_LAYOUT)/final.def $(RESET_ECO_INPUTS) $(SRAM_VIEWS)
	@mkdir -p $(RESET_ECO_LAYOUT)
	cp $(ECO_LAYOUT)/feed_points.toml $(RESET_ECO_LAYOUT)/feed_points.toml
	ECO_LAYOUT=$(RESET_ECO_LAYOUT) START_DEF=$(ECO_LAYOUT)/final.def VIEWS=$(VIEWS) THREADS=$(RESET_ECO_THREADS) \
	  $(PNR) -exit flow/reset_eco_route.tcl > $(RESET_ECO_LAYOUT)/reset_eco_route.log 2>&1 \
	  || { tail -20 $(RESET_ECO_LAYOUT)/reset_eco_route.log; exit 1; }
	@grep '^reconnect\|^net \|^window\|^held\|^cells in\|^reset eco' $(RESET_ECO_LAYOUT)/reset_eco_route.log
	$(PYTHON_EXE) flow/reset_eco_splice.py --start $(ECO_LAYOUT)/final.def \
	  --scratch $(RESET_ECO_LAYOUT)/reset_eco_scratch.def --splice $(RESET_ECO_LAYOUT)/reset_eco_splice.txt \
	  --out $(RESET_ECO_LAYOUT)/eco_spliced.def
	ECO_LAYOUT=$(RESET_ECO_LAYOUT) VIEWS=$(VIEWS) $(PNR) -exit flow/reset_eco_db.tcl \
	  > $(RESET_ECO_LAYOUT)/reset_eco_db.log 2>&1 || { tail -20 $(RESET_ECO_LAYOUT)/reset_eco_db.log; exit 1; }
	@grep '^pin\|^locked' $(RESET_ECO_LAYOUT)/reset_eco_db.log

reset-eco-final: $(RESET_ECO_LAYOUT)/final.gds

$(RESET_ECO_LAYOUT)/final.odb $(RESET_ECO_LAYOUT)/final.def $(RESET_ECO_LAYOUT)/final.v $(RESET_ECO_FINAL_SPEF) \
    $(RESET_ECO_LAYOUT)/final_extraction.sha256 &: $(RESET_ECO_LAYOUT)/eco.odb $(FINISH_INPUTS) $(RESET_ECO_FUNC_SDC)
	$(RESET_ECO_LAYOUT_ENV) $(PNR) -exit flow/finish.tcl > $(RESET_ECO_LAYOUT)/finish.log 2>&1 \
	  || { tail -20 $(RESET_ECO_LAYOUT)/finish.log; exit 1; }
	cd $(RESET_ECO_LAYOUT) && sha256sum final.def $(notdir $(RESET_ECO_FINAL_SPEF)) > final_extraction.sha256
	@grep '^slack\|^instances\|^Design area\|^antenna\|check_drc' $(RESET_ECO_LAYOUT)/finish.log

$(RESET_ECO_LAYOUT)/final.gds: $(RESET_ECO_LAYOUT)/final.def flow/gds.py $(SRAM_VIEWS)
	$(PYTHON_EXE) flow/gds.py --def $< $(GDS_INPUTS) --out $@

# the bench, coverage and mutants of the doubly patched sources, and the
# frozen parts of the layout
reset-eco-function: $(RESET_ECO_SOURCES)/applied
	signoff run $(RESET_ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(RESET_ECO)/ci/function

reset-eco-coverage: $(RESET_ECO_SOURCES)/applied
	signoff run $(RESET_ECO_SIGNOFF_CONFIG) --only coverage --out $(RESET_ECO)/ci/coverage

reset-eco-frozen: $(RESET_ECO_LAYOUT)/final.gds
	signoff run $(RESET_ECO_SIGNOFF_CONFIG) --only frozen -v --out $(RESET_ECO)/ci/frozen

# the ring reset assertion run must fail on the RTL of release 1.1, where the
# outputs clear in the middle of a ring_clk cycle
RESET_ECO_BENCH_BAD := $(RESET_ECO)/bench_bad

reset-eco-bench-bad: $(ECO_SOURCES)/applied $(RESET_ECO_SOURCES)/applied $(CELL_MODELS)
	@mkdir -p $(RESET_ECO_BENCH_BAD)
	$(call simulate,sector_logic_tb,-f $(CELL_MODELS) $(ECO_RTL) $(RESET_ECO_BENCH_FILES) +test=ring_reset_assert +seed=12) \
	  > $(RESET_ECO_BENCH_BAD)/ring_reset_assert.log 2>&1 || true
	! grep -q '^BENCH PASS' $(RESET_ECO_BENCH_BAD)/ring_reset_assert.log
	grep -m 1 '^BENCH FAIL' $(RESET_ECO_BENCH_BAD)/ring_reset_assert.log
	grep -q '^BENCH FAIL .*: ring outputs changed to frame 0 data 00 18.500 ns after a ring_clk rising edge' \
	  $(RESET_ECO_BENCH_BAD)/ring_reset_assert.log
	@echo "the ring reset assertion run failed on the release 1.1 RTL, as it must"

# the routed netlist of the change against the doubly patched RTL, and the
# routed netlist of release 1.1, which that RTL must reject at the ring reset
# synchronizer
RESET_ECO_EQUIVALENCE_VARS := RTL="$(RESET_ECO_RTL)" EQUIVALENCE_DIR=$(RESET_ECO)/equivalence \
  EQUIVALENCE_BAD_DIR=$(RESET_ECO)/equivalence_bad

reset-eco-equivalence: $(RESET_ECO_LAYOUT)/final.v $(RESET_ECO_SOURCES)/applied
	$(MAKE) --no-print-directory equivalence $(RESET_ECO_EQUIVALENCE_VARS) EQUIVALENCE_NETLIST=$(RESET_ECO_LAYOUT)/final.v

reset-eco-equivalence-swap: $(RESET_ECO_LAYOUT)/final.v $(RESET_ECO_SOURCES)/applied
	$(MAKE) --no-print-directory equivalence-bad $(RESET_ECO_EQUIVALENCE_VARS) EQUIVALENCE_NETLIST=$(RESET_ECO_LAYOUT)/final.v

reset-eco-equivalence-bad: $(ECO_LAYOUT)/final.v $(RESET_ECO_SOURCES)/applied
	! $(MAKE) --no-print-directory equivalence RTL="$(RESET_ECO_RTL)" EQUIVALENCE_DIR=$(RESET_ECO)/equivalence_release \
	  EQUIVALENCE_NETLIST=$(ECO_LAYOUT)/final.v
	test "$$(cat $(RESET_ECO)/equivalence_release/status)" -eq 1
	grep -Eq '"golden" *: *"u_ring_reset_sync\.g_async_assert\.u_first:data"' $(RESET_ECO)/equivalence_release/report.json
	@echo "equivalence failed on the release 1.1 layout against the doubly patched RTL, at the ring reset synchronizer, as it must"

# the IHP reference of the doubly patched RTL against the routed netlist of the change
RESET_ECO_REFERENCE_VARS := REFERENCE_DIR=$(RESET_ECO)/reference REFERENCE_SKY130=$(RESET_ECO_LAYOUT)/final.v \
  REFERENCE_TB=$(RESET_ECO_SOURCES)/tests/reference/reference_tb.sv \
  RTL_REFERENCE="$(addprefix $(RESET_ECO_SOURCES)/,rtl/sl_pkg.sv $(RTL_IHP) $(RTL_UNITS) rtl/sector_logic.sv)"

reset-eco-reference: $(RESET_ECO_LAYOUT)/final.v $(RESET_ECO_SOURCES)/applied
	$(MAKE) --no-print-directory reference $(RESET_ECO_REFERENCE_VARS)

reset-eco-reference-bad: $(RESET_ECO_LAYOUT)/final.v $(RESET_ECO_SOURCES)/applied
	$(MAKE) --no-print-directory reference_bad $(RESET_ECO_REFERENCE_VARS)

# the project's own checks on the layout of the change; the floorplan check
# reads the placement of release 1.0, whose floorplan the frozen check holds,
# and the router's report of the whole layout is the final one, since the
# stage's report is of its scratch session
RESET_ECO_CHECK_VARS := SIGNOFF_CONFIG=$(RESET_ECO_SIGNOFF_CONFIG) CHECKS=$(RESET_ECO)/checks \
  BENCH_DIR=$(RESET_ECO)/bench BENCH_RTL="$(RESET_ECO_RTL)" BENCH_FILES="$(RESET_ECO_BENCH_FILES)" \
  IDLE_BENCH="$(RESET_ECO_SOURCES)/rtl/sl_pkg.sv $(RESET_ECO_BENCH_FILES)" \
  LAYOUT_DEF=$(RESET_ECO_LAYOUT)/final.def FLOORPLAN_LOG=$(RESET_ECO)/checks/check_floorplan.log \
  LAYOUT_ENV="$(RESET_ECO_LAYOUT_ENV)" CHECK_LAYOUT_DB=$(RESET_ECO_LAYOUT)/final.odb \
  CHECK_LAYOUT_DIR=$(RESET_ECO)/checks/layout CHECK_LAYOUT_BAD=$(RESET_ECO)/checks/layout_bad \
  CHECK_LAYOUT_DRC=final_drc.rpt XPROP_NETLIST=$(RESET_ECO_LAYOUT)/final.v XPROP_PLUSARGS=+ring_settle_edges=2 \
  SKEW_EXTRACTION=$(RESET_ECO_LAYOUT)/final_extraction.sha256 \
  SRAM_SLEW_EXTRACTION=$(RESET_ECO_LAYOUT)/final_extraction.sha256 \
  IDLE_DESIGN=$(RESET_ECO_LAYOUT)/final.v IDLE_SPEF=$(RESET_ECO_LAYOUT)/final_nom.spef

reset-eco-own-checks: $(RESET_ECO_LAYOUT)/final.gds $(RESET_ECO_SOURCES)/applied
	@mkdir -p $(RESET_ECO)/checks
	@failed=""; \
	for check in $(ECO_OWN_CHECKS) $(ECO_OWN_CHECK_BAD); do \
	  $(MAKE) --no-print-directory $$check $(RESET_ECO_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	for check in reset-eco-equivalence reset-eco-equivalence-swap reset-eco-equivalence-bad reset-eco-reference \
	    reset-eco-reference-bad reset-eco-bench-bad; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "own checks of release 1.2 failed:$$failed"; exit 1; }

# the layout gate on the change, for continuous integration
reset-eco-check-layout: $(RESET_ECO_LAYOUT)/final.gds
	$(MAKE) --no-print-directory check-layout $(RESET_ECO_CHECK_VARS)

reset-eco-check-layout-bad: $(RESET_ECO_LAYOUT)/final.gds
	$(MAKE) --no-print-directory check-layout-bad $(RESET_ECO_CHECK_VARS)

# the two-pass and gate-probe benches on the doubly patched sources, for
# continuous integration, which checks the newest sources only
.PHONY: reset-eco-bench-gate reset-eco-bench-gate-bad reset-eco-bench-two-pass reset-eco-bench-two-pass-bad
reset-eco-bench-gate reset-eco-bench-gate-bad reset-eco-bench-two-pass reset-eco-bench-two-pass-bad: \
    $(RESET_ECO_SOURCES)/applied
	$(MAKE) --no-print-directory $(@:reset-eco-%=%) $(RESET_ECO_CHECK_VARS)
