CHECK_LAYOUT_DB ?= $(LAYOUT)/final.odb
CHECK_LAYOUT_DIR ?= $(BUILD)/checks/layout
CHECK_LAYOUT_BAD ?= $(BUILD)/checks/layout_bad
# router reports in the layout folder; the repair step after routing, where the
# flow has one, routes last
CHECK_LAYOUT_DRC ?= route_drc.rpt $(if $(ECO_INPUTS),eco_drc.rpt) final_drc.rpt

.PHONY: check-layout check-layout-bad

# the routed database against its constraints, supply, wiring, the router's
# drc reports and the slack on the extracted wires
check-layout: flow/check_layout.tcl flow/settings/floorplan.tcl scripts/targets.tcl $(TIMING_INPUTS) $(SRAM_VIEWS)
	@mkdir -p $(CHECK_LAYOUT_DIR)
	@echo "layout $(CHECK_LAYOUT_DB)"
	@grep -h '"met5"' $(LAYOUT)/feed_points.toml > $(CHECK_LAYOUT_DIR)/feed_points.layout
	@grep -h '"met5"' $(SIGNOFF_CONFIG) > $(CHECK_LAYOUT_DIR)/feed_points.signoff
	@cmp -s $(CHECK_LAYOUT_DIR)/feed_points.layout $(CHECK_LAYOUT_DIR)/feed_points.signoff \
	  && echo "pass  sign-off power sources equal the floorplan's feed points" \
	  || { echo "FAIL  sign-off power sources differ from $(LAYOUT)/feed_points.toml"; exit 1; }
	@$(LAYOUT_ENV) DB=$(CHECK_LAYOUT_DB) DRC_REPORTS="$(CHECK_LAYOUT_DRC)" $(PNR) -exit flow/check_layout.tcl > $(CHECK_LAYOUT_DIR)/check_layout.log 2>&1; \
	  status=$$?; grep '^pass\|^FAIL\|^open\|^info\|^honoured\|^layout check' $(CHECK_LAYOUT_DIR)/check_layout.log; \
	  test $$status -eq 0 && tail -1 $(CHECK_LAYOUT_DIR)/check_layout.log | grep -q '^layout check: PASS$$'

# the check must fail on a copy with one net's wires removed, another net's
# wire on met5, one register's VGND pin open, one sram off the grid, one
# revision bit rewired and another revision bit driving a hit map register
check-layout-bad: tests/cases/layout_bad.tcl
	@mkdir -p $(CHECK_LAYOUT_BAD)
	DB=$(CHECK_LAYOUT_DB) BAD_DB=$(CHECK_LAYOUT_BAD)/final.odb $(PNR) -exit tests/cases/layout_bad.tcl \
	  > $(CHECK_LAYOUT_BAD)/mutate.log 2>&1 || { tail -20 $(CHECK_LAYOUT_BAD)/mutate.log; exit 1; }
	grep '^layout_bad' $(CHECK_LAYOUT_BAD)/mutate.log
	! $(MAKE) --no-print-directory check-layout CHECK_LAYOUT_DB=$(CHECK_LAYOUT_BAD)/final.odb CHECK_LAYOUT_DIR=$(CHECK_LAYOUT_BAD)
	grep -q '^FAIL  [1-9][0-9]* of [0-9]* signal nets unrouted' $(CHECK_LAYOUT_BAD)/check_layout.log
	grep -q '^FAIL  1 signal nets with wires outside met1 to met4' $(CHECK_LAYOUT_BAD)/check_layout.log
	grep -q '^FAIL  [1-9][0-9]* of [0-9]* supply pins off VPWR and VGND: .*/VGND (open)' $(CHECK_LAYOUT_BAD)/check_layout.log
	grep -q '^FAIL  [1-9][0-9]* srams off the placement grid' $(CHECK_LAYOUT_BAD)/check_layout.log
	grep -q '^FAIL  revision tie cells give 0x01, the sources 0x00$$' $(CHECK_LAYOUT_BAD)/check_layout.log
	grep -q '^FAIL  1 revision tie endpoints other than the id bits of u_config.core_read_data: bit 1 to u_hit_capture\..*/D$$' \
	  $(CHECK_LAYOUT_BAD)/check_layout.log
	tail -1 $(CHECK_LAYOUT_BAD)/check_layout.log \
	  | grep -q '^layout check: FAIL, .*sram off the placement grid, .*supply pins off their net, .*unrouted nets, .*nets off the routing layers, .*revision tie cells drive more than the id read path'
	@echo "check-layout failed on the copy with an unrouted net, a wire on met5, an open VGND pin, an sram off the grid, a revision bit rewired and a revision tie driving a register, as it must"

# the power sources of the sign-off configuration are generated from the feed
# points of the floorplan, and check-layout compares the two
.PHONY: power-sources
power-sources: $(LAYOUT)/feed_points.toml scripts/power_sources.py
	python3 scripts/power_sources.py $< $(SIGNOFF_CONFIG)
