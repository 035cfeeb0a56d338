BUILD := build
THREADS ?= 8
PIVOT_PASSES ?= 1

RTL_KIT := rtl/sky130/sl_sram_512x32.sv rtl/sky130/sl_clock_gate.sv rtl/sky130/sl_clock_mux.sv rtl/sky130/sl_sync.sv rtl/sky130/sl_reset_sync.sv
RTL_UNITS := rtl/sl_hit_capture.sv rtl/sl_coincidence.sv rtl/sl_roi_former.sv rtl/sl_window_lookup.sv rtl/sl_confirm.sv rtl/sl_sorter.sv rtl/sl_config.sv rtl/sl_ring_node.sv rtl/sl_idle_control.sv
RTL := rtl/sl_pkg.sv $(RTL_KIT) $(RTL_UNITS) rtl/sector_logic.sv

# release 1.1: the functional ECO on the routed layout of release 1.0
ECO := $(BUILD)/eco
ECO_LAYOUT := $(ECO)/layout

# release 1.2: the ring reset synchronizer rewired on the routed layout of release 1.1
RESET_ECO := $(BUILD)/reset_eco
RESET_ECO_LAYOUT := $(RESET_ECO)/layout
RESET_ECO_FUNC_SDC := constraints/func_release_1_2.sdc

.PHONY: all
all: final eco-final reset-eco-final

include tools/tools.mk
include flow/flow.mk
include flow/check_layout.mk
include flow/handoff.mk
include tools/reference.mk
include checks.mk
include bench.mk
include doc.mk
include eco/eco.mk
include eco/reset_eco.mk
include eco/release_1_3_bench.mk
include eco/release_1_3.mk

# continuous integration
SIGNOFF_CONFIG := signoff/sector_logic.toml

.PHONY: ci-function ci-coverage ci-early
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/ci/function

ci-coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/ci/coverage

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/layout/placed.def --out $(BUILD)/ci/early

# release 1.3: release 1.0 from the sources to GDS, the functional ECO of
# release 1.1 on its routed layout and the metal-only change of release 1.2
# on that, the sign-off command on the last, the project's own checks of
# release 1.2 and those that release 1.3 adds on the same layout
.PHONY: signoff signoff-1.1 signoff-1.0
signoff: final eco-final reset-eco-final reset-eco-sources reset-eco-synth release-1-3-sources
	@status=0; \
	signoff run $(RESET_ECO_SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory reset-eco-own-checks || status=1; \
	$(MAKE) --no-print-directory release-1-3-own-checks || status=1; \
	exit $$status

# release 1.1 alone, with its hand-off views in a folder of their own
RELEASE_1_1_VARS := HANDOFF_SOURCE=$(ECO_LAYOUT) HANDOFF_SDC_func=$(FUNC_SDC) HANDOFF=$(BUILD)/handoff_1_1 \
  HANDOFF_BAD=$(BUILD)/handoff_1_1_bad HANDOFF_CONFIG=$(ECO_SIGNOFF_CONFIG)

signoff-1.1: final eco-final
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks $(RELEASE_1_1_VARS) || status=1; \
	exit $$status

# release 1.0 alone, with its hand-off views in a folder of their own
RELEASE_1_0_VARS := HANDOFF_SOURCE=$(LAYOUT) HANDOFF_SDC_func=$(FUNC_SDC) HANDOFF=$(BUILD)/handoff_1_0 \
  HANDOFF_BAD=$(BUILD)/handoff_1_0_bad HANDOFF_CONFIG=$(SIGNOFF_CONFIG)

signoff-1.0: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory own-checks $(RELEASE_1_0_VARS) || status=1; \
	exit $$status

OWN_CHECKS := check-floorplan check-layout equivalence checks reference check-handoff bench-gate bench-two-pass
OWN_CHECK_BAD := check-floorplan-bad check-layout-bad equivalence-bad check-xprop-bad check-scan-bad check-skew-bad \
  check-sram-slew-bad check-idle-bad reference_bad check-handoff-bad bench-gate-bad bench-two-pass-bad

.PHONY: own-checks
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS) $(OWN_CHECK_BAD); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "own checks failed:$$failed"; exit 1; }
