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

# The steps of .ci/run go in two lanes that run side by side and must share
# no target: the flow at full size with its gates, bad cases, equivalence and
# the bench runs on the routed netlist, and the function checks with the
# bench runs on the RTL.
CI_LAYOUT_STEPS ?= synth place ci-early check-floorplan check-floorplan-bad check-chains check-chains-bad final \
  check-layout check-layout-bad equivalence equivalence-bad $(filter bench-netlist%,$(BENCH_CI_CHECKS))
CI_FUNCTION_STEPS ?= ci-function ci-coverage $(filter-out bench-netlist%,$(BENCH_CI_CHECKS))
CI_STEPS = $(CI_LAYOUT_STEPS) $(CI_FUNCTION_STEPS)

.PHONY: ci-steps ci-lanes ci-function ci-coverage ci-early
ci-steps:
	@echo $(CI_STEPS)

# one line a lane: name, cores (0 for the rest) and steps
ci-lanes:
	@echo layout $(THREADS) $(CI_LAYOUT_STEPS)
	@echo function 0 $(CI_FUNCTION_STEPS)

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

OWN_CHECKS := check-floorplan check-layout equivalence rtl-equivalence checks check-ring-reset-output check-core-reset-memory \
  check-chains reference check-handoff \
  clock-baseline clock-breakdown clock-skew-trace $(BENCH_OWN_CHECKS)
OWN_CHECK_BAD := check-floorplan-bad check-layout-bad equivalence-bad rtl-equivalence-bad check-xprop-bad check-xprop-ring-bad \
  check-scan-bad check-skew-bad check-sram-slew-bad check-idle-bad check-ring-reset-output-bad check-core-reset-memory-bad \
  check-chains-bad reference_bad check-handoff-bad \
  check-handoff-constraints-bad clock-baseline-bad clock-breakdown-bad clock-skew-trace-bad $(BENCH_OWN_CHECK_BAD)

.PHONY: own-checks
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS) $(OWN_CHECK_BAD); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "own checks failed:$$failed"; exit 1; }
