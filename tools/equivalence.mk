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

# release 2.0 RTL against the doubly patched RTL of release 1.2, with the id
# term of read_value cut on both sides
RTL_PROOF := $(BUILD)/rtl_proof
RTL_PROOF_COMMIT := 7a9fd7b
RTL_PROOF_PATCHES := eco/ring_frame_drop.patch eco/ring_reset_sync.patch
RTL_PROOF_THREADS := 4
RTL_PROOF_WALL ?= 600
RTL_PROOF_SIDE ?= 2_0
RTL_PROOF_NOTE ?=
RTL_PROOF_DIR ?= $(RTL_PROOF)/proof
RTL_PROOF_RECORD ?= $(RTL_PROOF)/record.txt
RTL_PROOF_SYNTH := $(RTL_PROOF_DIR)/synthesis
RELEASE_1_2 := $(RTL_PROOF)/release_1_2
PROOF_SIDES := $(RTL_PROOF)/sides

RTL_1_2 := rtl/sl_pkg.sv rtl/sky130/sl_sram_512x32.sv rtl/sky130/sl_clock_gate.sv rtl/sky130/sl_clock_mux.sv \
  rtl/sky130/sl_sync.sv rtl/sky130/sl_reset_sync.sv rtl/sl_hit_capture.sv rtl/sl_coincidence.sv rtl/sl_roi_former.sv \
  rtl/sl_window_lookup.sv rtl/sl_confirm.sv rtl/sl_sorter.sv rtl/sl_config.sv rtl/sl_ring_node.sv \
  rtl/sl_idle_control.sv rtl/sector_logic.sv
RTL_PROOF_SOURCES_1_2 := $(addprefix $(PROOF_SIDES)/1_2/,$(RTL_1_2))
RTL_PROOF_SOURCES_2_0 := $(addprefix $(PROOF_SIDES)/$(RTL_PROOF_SIDE)/,$(RTL))

# id terms, each replaced by the new top input id_word
RTL_PROOF_ID_1_2 := ({32{select_id}} & BLOCK_ID)
RTL_PROOF_ID_2_0 := ({32{select_id}} & {BLOCK_CODE, REVISION_MAJOR, revision_minor})

# synchronizer flops of release 2.0 and their names in release 1.2
RTL_PROOF_MAP := u_core_reset_sync.u_first=u_core_reset_sync.g_sync_assert.u_first \
  u_core_reset_sync.u_second=u_core_reset_sync.g_sync_assert.u_second \
  u_ring_reset_sync.u_first=u_ring_reset_sync.g_async_assert.u_first \
  u_ring_reset_sync.u_second=u_ring_reset_sync.g_async_assert.u_second

RTL_PROOF_COUNTS := {registers.paired} registers paired, {registers.unpaired.0} of the reference and \
  {registers.unpaired.1} of the netlist unpaired, {counted.outputs_compared} output bits, \
  {counted.box_pins_compared} macro pins, {comparison.compare_points_compared} compare points, \
  {resources.wall_s} s in the checker
RTL_PROOF_OUTCOME := {verdict}, {comparison.differences_found} difference reported: {why}

.PHONY: rtl-equivalence rtl-equivalence-bad

# resolved anew on every run, so that a clone without the commit stops here
$(RTL_PROOF)/commit: FORCE
	@git rev-parse -q --verify '$(RTL_PROOF_COMMIT)^{commit}' > /dev/null \
	  && git merge-base --is-ancestor $(RTL_PROOF_COMMIT) HEAD \
	  || { echo "rtl-equivalence: commit $(RTL_PROOF_COMMIT) of release 1.2 is not in the history of this clone"; exit 1; }
	@mkdir -p $(@D)
	@git rev-parse '$(RTL_PROOF_COMMIT)^{commit}' | cmp -s - $@ || git rev-parse '$(RTL_PROOF_COMMIT)^{commit}' > $@

# the patches also change the bench, so its files come along for them to apply whole
$(RELEASE_1_2)/applied: $(RTL_PROOF)/commit
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $$(cat $<) rtl tb tests/reference $(RTL_PROOF_PATCHES) | tar -x -C $(@D)
	for patch in $(RTL_PROOF_PATCHES); do \
	  patch -p1 --batch --no-backup-if-mismatch -d $(@D) < $(@D)/$$patch || exit 1; \
	done
	touch $@

# id cut: $(call cut_id_term,SIDE,TERM VARIABLE)
define cut_id_term
	sed -i -e '/^  input  logic                 scan_en,$$/a\  input  logic [31:0]          id_word,' \
	  -e 's/$($(2))/({32{select_id}} \& id_word)/' $(1)/rtl/sl_config.sv
	sed -i -e '/^  input  logic \[15:0\]  scan_in,$$/a\  input  logic [31:0]  id_word,' \
	  -e '/^  sl_config u_config ($$/a\    .id_word                 (id_word),' $(1)/rtl/sector_logic.sv
	@test "$$(grep -c 'id_word' $(1)/rtl/sl_config.sv)" -eq 2 \
	  && grep -Fq '({32{select_id}} & id_word)' $(1)/rtl/sl_config.sv \
	  && test "$$(grep -c 'id_word' $(1)/rtl/sector_logic.sv)" -eq 2 \
	  || { echo "rtl-equivalence: the id term of $(1) was not cut"; exit 1; }
endef

$(PROOF_SIDES)/1_2/cut: $(RELEASE_1_2)/applied
	rm -rf $(@D)
	mkdir -p $(@D)
	cd $(RELEASE_1_2) && cp --parents $(RTL_1_2) $(abspath $(@D))
	$(call cut_id_term,$(@D),RTL_PROOF_ID_1_2)
	touch $@

$(PROOF_SIDES)/2_0/cut: $(RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp --parents $(RTL) $(@D)
	$(call cut_id_term,$(@D),RTL_PROOF_ID_2_0)
	touch $@

# bad copy: the frame drop taken out of ring_out_frame again
$(PROOF_SIDES)/2_0_bad/cut: $(PROOF_SIDES)/2_0/cut
	rm -rf $(@D)
	cp -r $(<D) $(@D)
	sed -i 's/^\(      ring_out_frame <= ring_in_frame\) & (byte_count != PAST_END);$$/\1;/' $(@D)/rtl/sl_ring_node.sv
	@grep -q '^      ring_out_frame <= ring_in_frame;$$' $(@D)/rtl/sl_ring_node.sv \
	  || { echo "rtl-equivalence: the frame drop of $(@D) was not undone"; exit 1; }
	touch $@

# the references are word-level and the checker wants cells on one side, so
# the release 2.0 side is synthesized and that netlist is proved against both
$(RTL_PROOF_SYNTH)/sector_logic.v: $(PROOF_SIDES)/$(RTL_PROOF_SIDE)/cut tools/synth.tcl $(wildcard constraints/*.sdc) \
    $(SYNTH_DIR)/parameters
	rm -rf $(@D)
	mkdir -p $(@D)
	@start=$$(date +%s); \
	$(SYNTH) tools/synth.tcl $(@D) $(PIVOT_PASSES) $(RTL_PROOF_THREADS) $(RTL_PROOF_SOURCES_2_0) > $(@D)/synth.log 2>&1 \
	  || { tail -n 40 $(@D)/synth.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(@D)/seconds

# both proofs run whatever the first gives, and only two passes make a pass
rtl-equivalence: $(PROOF_SIDES)/1_2/cut $(RTL_PROOF_SYNTH)/sector_logic.v scripts/rename_cells.py scripts/json_format.py
	@rm -f $(RTL_PROOF_RECORD) $(RTL_PROOF_DIR)/release_*/status $(RTL_PROOF_DIR)/release_*/report.json
	@mkdir -p $(RTL_PROOF_DIR)/release_2_0 $(RTL_PROOF_DIR)/release_1_2
	@$(PYTHON_EXE) scripts/rename_cells.py $(RTL_PROOF_SYNTH)/sector_logic.v $(RTL_PROOF_DIR)/sector_logic_1_2.v \
	  $(RTL_PROOF_MAP) > $(RTL_PROOF_DIR)/rename.log
	@status=0; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory equivalence RTL="$(RTL_PROOF_SOURCES_2_0)" \
	  EQUIVALENCE_NETLIST=$(RTL_PROOF_SYNTH)/sector_logic.v EQUIVALENCE_DIR=$(RTL_PROOF_DIR)/release_2_0 \
	  EQUIVALENCE_THREADS=$(RTL_PROOF_THREADS) EQUIVALENCE_WALL=$(RTL_PROOF_WALL) || status=1; \
	middle=$$(date +%s); \
	echo $$(( middle - start )) > $(RTL_PROOF_DIR)/release_2_0/seconds; \
	$(MAKE) --no-print-directory equivalence RTL="$(RTL_PROOF_SOURCES_1_2)" \
	  EQUIVALENCE_NETLIST=$(RTL_PROOF_DIR)/sector_logic_1_2.v EQUIVALENCE_DIR=$(RTL_PROOF_DIR)/release_1_2 \
	  EQUIVALENCE_THREADS=$(RTL_PROOF_THREADS) EQUIVALENCE_WALL=$(RTL_PROOF_WALL) || status=1; \
	echo $$(( $$(date +%s) - middle )) > $(RTL_PROOF_DIR)/release_1_2/seconds; \
	{ \
	  echo "release 1.2 side: rtl/ of commit $$(cat $(RTL_PROOF)/commit) with the patches of that commit applied:" \
	    "$(RTL_PROOF_PATCHES)"; \
	  echo "release 2.0 side: rtl/ of the working tree $(RTL_PROOF_NOTE)(HEAD $$(git rev-parse --short HEAD)," \
	    "$$(git status --porcelain -- rtl | wc -l) paths of rtl/ changed, sources sha256 $$(cat $(RTL) | sha256sum | cut -c1-16))"; \
	  echo "cut: '$(RTL_PROOF_ID_1_2)' of release 1.2 and '$(RTL_PROOF_ID_2_0)' of release 2.0" \
	    "both become '({32{select_id}} & id_word)', with id_word[31:0] a new top input"; \
	  echo "map, on the copy of the netlist for release 1.2:"; \
	  sed 's/^/  /' $(RTL_PROOF_DIR)/rename.log; \
	  echo "scan_out: taken off both references and the netlist"; \
	  echo "netlist: the release 2.0 side synthesized in $$(cat $(RTL_PROOF_SYNTH)/seconds) s," \
	    "$$(awk -F '\t' '$$2 == "removed"' $(RTL_PROOF_SYNTH)/registers.tsv | wc -l) registers removed as unread"; \
	  for release in 2.0 1.2; do \
	    dir=$(RTL_PROOF_DIR)/release_$$(echo $$release | tr . _); \
	    counts=$$($(PYTHON_EXE) scripts/json_format.py $$dir/report.json '$(RTL_PROOF_COUNTS)' 2> /dev/null \
	      || $(PYTHON_EXE) scripts/json_format.py $$dir/report.json '$(RTL_PROOF_OUTCOME)' 2> /dev/null \
	      || echo "no report"); \
	    echo "netlist against release $$release: exit $$(cat $$dir/status 2>/dev/null || echo none), $$counts," \
	      "$$(cat $$dir/seconds) s in all"; \
	  done; \
	  if test $$status -eq 0; then echo "result: PASS"; else echo "result: FAIL"; fi; \
	} > $(RTL_PROOF_RECORD); \
	cat $(RTL_PROOF_RECORD); \
	test $$status -eq 0

# the proof must fail on the bad copy by a difference at ring_out_frame, while
# that copy's own netlist still equals it
rtl-equivalence-bad:
	! $(MAKE) --no-print-directory rtl-equivalence RTL_PROOF_SIDE=2_0_bad RTL_PROOF_DIR=$(RTL_PROOF)/proof_bad \
	  RTL_PROOF_RECORD=$(RTL_PROOF)/proof_bad/record.txt RTL_PROOF_NOTE="with the ring frame drop undone "
	test "$$(cat $(RTL_PROOF)/proof_bad/release_2_0/status)" -eq 0
	test "$$(cat $(RTL_PROOF)/proof_bad/release_1_2/status)" -eq 1
	grep -Eq '"golden" *: *"ring_out_frame"' $(RTL_PROOF)/proof_bad/release_1_2/report.json
	@echo "rtl-equivalence failed at ring_out_frame on the release 2.0 copy without the frame drop, as it must"
