BUILD := build
THREADS ?= 8
PIVOT_PASSES ?= 1

RTL_KIT := rtl/sky130/sl_sram_512x32.sv rtl/sky130/sl_clock_gate.sv rtl/sky130/sl_clock_mux.sv rtl/sky130/sl_sync.sv rtl/sky130/sl_reset_sync.sv rtl/sky130/sl_revision.sv
RTL_UNITS := rtl/sl_hit_capture.sv rtl/sl_coincidence.sv rtl/sl_roi_former.sv rtl/sl_window_lookup.sv rtl/sl_confirm.sv rtl/sl_sorter.sv rtl/sl_config.sv rtl/sl_ring_node.sv rtl/sl_idle_control.sv
RTL := rtl/sl_pkg.sv $(RTL_KIT) $(RTL_UNITS) rtl/sector_logic.sv

.PHONY: all
all: final

include tools/tools.mk
include flow/flow.mk
include flow/check_layout.mk
include flow/handoff.mk
include tools/reference.mk
include checks.mk
include bench.mk
include doc.mk

# continuous integration
SIGNOFF_CONFIG := signoff/sector_logic.toml

# the steps of .ci/run, in order: function, the flow at full size with its
# gates and bad cases, the early sign-off, equivalence and the own bench runs
CI_STEPS = ci-function ci-coverage synth place ci-early check-floorplan check-floorplan-bad final \
  check-layout check-layout-bad equivalence equivalence-bad $(BENCH_CI_CHECKS)

.PHONY: ci-steps ci-function ci-coverage ci-early
ci-steps:
	@echo $(CI_STEPS)

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/ci/function

ci-coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/ci/coverage

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/layout/placed.def --out $(BUILD)/ci/early

# the layout from the sources to GDS, the sign-off command on it and the
# project's own checks
.PHONY: signoff
signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

OWN_CHECKS := check-floorplan check-layout equivalence rtl-equivalence checks check-ring-reset-output reference check-handoff \
  clock-baseline $(BENCH_OWN_CHECKS)
OWN_CHECK_BAD := check-floorplan-bad check-layout-bad equivalence-bad rtl-equivalence-bad check-xprop-bad check-scan-bad check-skew-bad \
  check-sram-slew-bad check-idle-bad check-ring-reset-output-bad reference_bad check-handoff-bad \
  check-handoff-constraints-bad clock-baseline-bad $(BENCH_OWN_CHECK_BAD)

.PHONY: own-checks
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS) $(OWN_CHECK_BAD); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "own checks failed:$$failed"; exit 1; }
