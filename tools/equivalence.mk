EQUIVALENCE_NETLIST ?= $(BUILD)/layout/final.v
EQUIVALENCE_DIR ?= $(BUILD)/equivalence
EQUIVALENCE_BAD_DIR := $(BUILD)/equivalence_bad
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_WALL ?= 1800
# deferred, as the views are named in the layout make file
EQUIVALENCE_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib

.PHONY: equivalence equivalence-bad

# word-level reference of the RTL without scan_out, which only the layout drives
$(EQUIVALENCE_DIR)/golden/reference.v: $(RTL) $(SYNTH_DIR)/parameters | views
	@mkdir -p $(@D)
	$(SYNTH) ref --top sector_logic -G PIVOT_PASSES=$(PIVOT_PASSES) --threads $(EQUIVALENCE_THREADS) \
	  $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out --findings $(@D)/findings.txt \
	  -o $@ $(RTL) > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }

# eqcheck refuses a path through a link and inputs in its own folder, so it runs
# in the real build folder with the designs one folder below
equivalence: $(EQUIVALENCE_DIR)/golden/reference.v tools/equivalence.yaml tools/remove_ports.py
	@test -f $(EQUIVALENCE_NETLIST) || { echo "no netlist $(EQUIVALENCE_NETLIST)"; exit 1; }
	@echo "netlist $(EQUIVALENCE_NETLIST)"
	@mkdir -p $(EQUIVALENCE_DIR)/candidate
	@rm -f $(EQUIVALENCE_DIR)/status $(EQUIVALENCE_DIR)/report.json $(EQUIVALENCE_DIR)/eqcheck.log
	@tools/remove_ports.py $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/candidate/sector_logic.v scan_out
	@sed -e "s|@LIBERTY@|$$(realpath $(EQUIVALENCE_LIBS) | paste -sd, - | sed 's/,/, /g')|" \
	  -e "s|@THREADS@|$(EQUIVALENCE_THREADS)|" -e "s|@WALL@|$(EQUIVALENCE_WALL)|" \
	  tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml
	@cd $$(realpath $(EQUIVALENCE_DIR)) || exit 1; start=$$(date +%s); \
	  $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; echo $$status > status; \
	  seconds=$$(( $$(date +%s) - start )); \
	  case $$status in \
	    0) echo "equivalence: PASS, $(EQUIVALENCE_NETLIST) equals the RTL register by register ($$seconds s)" ;; \
	    1) echo "equivalence: FAIL, $(EQUIVALENCE_NETLIST) differs from the RTL ($$seconds s), see $(EQUIVALENCE_DIR)/run.log" ;; \
	    2) echo "equivalence: FAIL, no answer within the budget ($$seconds s), see $(EQUIVALENCE_DIR)/run.log" ;; \
	    *) echo "equivalence: FAIL, the check could not run (exit $$status), see $(EQUIVALENCE_DIR)/run.log" ;; \
	  esac; \
	  test $$status -eq 0

# the check must fail on a netlist with one gate of the cand_first[0] cone turned
# into its partner, and by a difference, not by a refusal or a time-out
equivalence-bad: tests/cases/equivalence_swap.tcl | views
	@test -f $(EQUIVALENCE_NETLIST) || { echo "no netlist $(EQUIVALENCE_NETLIST)"; exit 1; }
	@mkdir -p $(EQUIVALENCE_BAD_DIR)/mutant
	@rm -f $(EQUIVALENCE_BAD_DIR)/status $(EQUIVALENCE_BAD_DIR)/report.json
	VIEWS=$(VIEWS) NETLIST=$(EQUIVALENCE_NETLIST) BAD_NETLIST=$(EQUIVALENCE_BAD_DIR)/mutant/sector_logic.v \
	  $(OPENROAD) -exit tests/cases/equivalence_swap.tcl > $(EQUIVALENCE_BAD_DIR)/swap.log 2>&1 \
	  || { tail -20 $(EQUIVALENCE_BAD_DIR)/swap.log; exit 1; }
	grep '^equivalence_swap' $(EQUIVALENCE_BAD_DIR)/swap.log
	! $(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(EQUIVALENCE_BAD_DIR)/mutant/sector_logic.v \
	  EQUIVALENCE_DIR=$(EQUIVALENCE_BAD_DIR)
	test "$$(cat $(EQUIVALENCE_BAD_DIR)/status)" -eq 1
	grep -Eq '"golden" *: *"cand_first\[0\]"' $(EQUIVALENCE_BAD_DIR)/report.json
	@echo "equivalence failed on the netlist with a swapped gate, as it must"
