LAYOUT := $(BUILD)/layout
VIEWS := $(BUILD)/views
NETLIST ?= $(BUILD)/synth/sector_logic.v
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
CAPTURE_SDC ?= constraints/capture.sdc
OPENROAD ?= openroad
PYTHON_EXE ?= python3

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS := $(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
LAYOUT_ENV := LAYOUT=$(LAYOUT) VIEWS=$(VIEWS) NETLIST=$(NETLIST) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
  CAPTURE_SDC=$(CAPTURE_SDC) THREADS=$(THREADS)

FLOORPLAN_INPUTS := flow/floorplan.tcl flow/pins.tcl flow/grid.tcl flow/scan_swap.tcl \
  flow/settings/kit.tcl flow/settings/floorplan.tcl
PLACE_INPUTS := flow/place.tcl flow/sram_capture.tcl flow/scan_stitch.tcl flow/settings/kit.tcl \
  flow/settings/floorplan.tcl flow/settings/place.tcl
TIMING_INPUTS := $(wildcard $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC)) constraints/test.sdc constraints/electrical.sdc \
  flow/scenes.tcl flow/report_scenes.tcl flow/settings/kit.tcl
CTS_INPUTS := flow/cts.tcl flow/clock_gates.tcl flow/settings/floorplan.tcl flow/settings/place.tcl \
  flow/settings/cts.tcl flow/settings/kit.tcl $(wildcard $(FUNC_SDC))
POST_CTS_INPUTS := flow/post_cts.tcl flow/settings/place.tcl flow/settings/cts.tcl $(TIMING_INPUTS)
GLOBAL_ROUTE_INPUTS := flow/global_route.tcl flow/settings/floorplan.tcl flow/settings/place.tcl \
  flow/settings/route.tcl $(TIMING_INPUTS)
ROUTE_INPUTS := flow/route.tcl flow/settings/floorplan.tcl flow/settings/route.tcl $(TIMING_INPUTS)
ECO_INPUTS := flow/eco.tcl flow/settings/floorplan.tcl flow/settings/eco.tcl flow/settings/route.tcl flow/clock_balance.tcl \
  flow/settings/cts.tcl $(TIMING_INPUTS)
FINISH_INPUTS := flow/finish.tcl flow/settings/finish.tcl $(TIMING_INPUTS)

CELL_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
GDS_INPUTS := --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(VIEWS)/$(SRAM).lef \
  --cells $(CELL_KIT)/gds/sky130_fd_sc_hd.gds $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

.PHONY: views floorplan place cts route eco final picture layout-picture check-floorplan check-floorplan-bad

views: $(SRAM_VIEWS)

$(SRAM_VIEWS) &: flow/sram_views.sh
	flow/sram_views.sh $(VIEWS)

floorplan: $(LAYOUT)/floorplan.odb

$(LAYOUT)/floorplan.odb $(LAYOUT)/floorplan.def $(LAYOUT)/feed_points.toml &: \
    $(NETLIST) $(SRAM_VIEWS) $(FLOORPLAN_INPUTS)
	mkdir -p $(LAYOUT)
	$(LAYOUT_ENV) $(PNR) -exit flow/floorplan.tcl > $(LAYOUT)/floorplan.log 2>&1 \
	  || { tail -20 $(LAYOUT)/floorplan.log; exit 1; }
	@grep '^outline' $(LAYOUT)/floorplan.log

place: $(LAYOUT)/placed.odb

$(LAYOUT)/placed.odb $(LAYOUT)/placed.def &: \
    $(LAYOUT)/floorplan.odb $(wildcard $(FUNC_SDC)) $(PLACE_INPUTS)
	$(LAYOUT_ENV) $(PNR) -exit flow/place.tcl > $(LAYOUT)/place.log 2>&1 \
	  || { tail -20 $(LAYOUT)/place.log; exit 1; }
	@grep '^worst slack\|^tns\|^Design area' $(LAYOUT)/place.log

# clock tree, then repair behind it in a session of its own, as the constraints
# can be read only once after the tree
cts: $(LAYOUT)/post_cts.odb

$(LAYOUT)/cts.odb $(LAYOUT)/cts.def &: $(LAYOUT)/placed.odb $(CTS_INPUTS)
	$(LAYOUT_ENV) $(PNR) -exit flow/cts.tcl > $(LAYOUT)/cts.log 2>&1 \
	  || { tail -20 $(LAYOUT)/cts.log; exit 1; }
	@grep 'CTS-0901\|^clock gates' $(LAYOUT)/cts.log

$(LAYOUT)/post_cts.odb $(LAYOUT)/post_cts.def &: $(LAYOUT)/cts.odb $(POST_CTS_INPUTS)
	$(LAYOUT_ENV) $(PNR) -exit flow/post_cts.tcl > $(LAYOUT)/post_cts.log 2>&1 \
	  || { tail -20 $(LAYOUT)/post_cts.log; exit 1; }
	@grep '^slack\|^Design area' $(LAYOUT)/post_cts.log

route: $(LAYOUT)/route.odb

$(LAYOUT)/global_route.odb $(LAYOUT)/global_route.def &: $(LAYOUT)/post_cts.odb $(GLOBAL_ROUTE_INPUTS)
	$(LAYOUT_ENV) $(PNR) -exit flow/global_route.tcl > $(LAYOUT)/global_route.log 2>&1 \
	  || { tail -20 $(LAYOUT)/global_route.log; exit 1; }
	@grep 'repair round\|^slack' $(LAYOUT)/global_route.log | tail -10

$(LAYOUT)/route.odb $(LAYOUT)/route.def &: $(LAYOUT)/global_route.odb $(ROUTE_INPUTS)
	$(LAYOUT_ENV) $(PNR) -exit flow/route.tcl > $(LAYOUT)/route.log 2>&1 \
	  || { tail -20 $(LAYOUT)/route.log; exit 1; }
	@grep 'DRT-0199' $(LAYOUT)/route.log | tail -1

# the last timing misses, repaired on the routed database
eco: $(LAYOUT)/eco.odb

$(LAYOUT)/eco.odb $(LAYOUT)/eco.def &: $(LAYOUT)/route.odb $(ECO_INPUTS)
	$(LAYOUT_ENV) $(PNR) -exit flow/eco.tcl > $(LAYOUT)/eco.log 2>&1 \
	  || { tail -20 $(LAYOUT)/eco.log; exit 1; }
	@grep '^slack' $(LAYOUT)/eco.log

final: $(LAYOUT)/final.gds

# the extraction is bound to its layout by the digests of both
FINAL_SPEF := $(LAYOUT)/final_max.spef $(LAYOUT)/final_nom.spef $(LAYOUT)/final_min.spef

$(LAYOUT)/final.odb $(LAYOUT)/final.def $(LAYOUT)/final.v $(FINAL_SPEF) $(LAYOUT)/final_extraction.sha256 &: \
    $(LAYOUT)/eco.odb $(FINISH_INPUTS)
	$(LAYOUT_ENV) $(PNR) -exit flow/finish.tcl > $(LAYOUT)/finish.log 2>&1 \
	  || { tail -20 $(LAYOUT)/finish.log; exit 1; }
	cd $(LAYOUT) && sha256sum final.def $(notdir $(FINAL_SPEF)) > final_extraction.sha256
	@grep '^slack\|^instances\|^Design area\|^antenna\|check_drc' $(LAYOUT)/finish.log

$(LAYOUT)/final.gds: $(LAYOUT)/final.def flow/gds.py $(SRAM_VIEWS)
	$(PYTHON_EXE) flow/gds.py --def $< $(GDS_INPUTS) --out $@

picture: doc/images/placement.png

doc/images/placement.png: $(LAYOUT)/placed.def flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ WIDTH=760 VIEWS=$(VIEWS) \
	  $(OPENROAD) -exit flow/picture.tcl > $(LAYOUT)/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT)/picture.log; exit 1; }

# the picture shows the layout of the current release
PICTURE_DEF ?= $(LAYOUT)/final.def

layout-picture: doc/images/layout.png

doc/images/layout.png: $(PICTURE_DEF) flow/layout_picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ WIDTH=760 VIEWS=$(VIEWS) \
	  $(OPENROAD) -exit flow/layout_picture.tcl > $(LAYOUT)/layout_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT)/layout_picture.log; exit 1; }

FLOORPLAN_DEF ?= $(LAYOUT)/placed.def
FLOORPLAN_LOG ?= $(LAYOUT)/check_floorplan.log
FLOORPLAN_SETTINGS ?= flow/settings/floorplan.tcl

check-floorplan: $(FLOORPLAN_DEF) scripts/check_floorplan.tcl scripts/targets.tcl $(FLOORPLAN_SETTINGS) $(SRAM_VIEWS)
	@DEF=$(FLOORPLAN_DEF) SETTINGS=$(FLOORPLAN_SETTINGS) VIEWS=$(VIEWS) $(OPENROAD) -exit scripts/check_floorplan.tcl \
	  > $(FLOORPLAN_LOG) 2>&1; \
	  status=$$?; grep '^pass\|^FAIL\|^open\|^info\|^floorplan check' $(FLOORPLAN_LOG); exit $$status

# the check must fail on a layout with a turned and a shifted sram, a hit map
# register between the sram columns and scan_en on the east edge, read with a
# copy of the settings that routes signals up to met5
$(LAYOUT)/bad/placed.def: $(LAYOUT)/placed.def tests/cases/floorplan_bad.tcl
	mkdir -p $(@D)
	DEF=$< BAD_DEF=$@ VIEWS=$(VIEWS) $(OPENROAD) -exit tests/cases/floorplan_bad.tcl > $(@D)/mutate.log 2>&1 \
	  || { tail -20 $(@D)/mutate.log; exit 1; }

$(LAYOUT)/bad/floorplan.tcl: flow/settings/floorplan.tcl
	mkdir -p $(@D)
	sed 's/^set signal_layers {met1 met4}$$/set signal_layers {met1 met5}/' $< > $@
	grep -q '^set signal_layers {met1 met5}$$' $@

check-floorplan-bad: $(LAYOUT)/bad/placed.def $(LAYOUT)/bad/floorplan.tcl
	! $(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$< FLOORPLAN_SETTINGS=$(LAYOUT)/bad/floorplan.tcl \
	  FLOORPLAN_LOG=$(LAYOUT)/bad/check_floorplan.log
	grep -q 'macros in R0 or MX: .*(R90)' $(LAYOUT)/bad/check_floorplan.log
	grep -q 'macro top edges .*um above the .*grid: ' $(LAYOUT)/bad/check_floorplan.log
	grep -q 'general logic in the channels, such as u_hit_capture' $(LAYOUT)/bad/check_floorplan.log
	grep -q 'scan_en (east, planned north)' $(LAYOUT)/bad/check_floorplan.log
	grep -q "^FAIL  flow's signal layers met1 to met5, target met1 to met4$$" $(LAYOUT)/bad/check_floorplan.log
	@echo "check-floorplan failed on the bad layout and on the signal layers up to met5, as it must"
