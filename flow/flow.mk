LAYOUT := $(BUILD)/layout
VIEWS := $(BUILD)/views
NETLIST ?= $(BUILD)/synth/sector_logic.v
FUNC_SDC ?= constraints/func.sdc
OPENROAD ?= openroad

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS := $(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
LAYOUT_ENV := LAYOUT=$(LAYOUT) VIEWS=$(VIEWS) NETLIST=$(NETLIST) SDC=$(FUNC_SDC) THREADS=$(THREADS)

FLOORPLAN_INPUTS := flow/floorplan.tcl flow/pins.tcl flow/grid.tcl flow/scan_swap.tcl \
  flow/settings/kit.tcl flow/settings/floorplan.tcl
PLACE_INPUTS := flow/place.tcl flow/sram_capture.tcl flow/scan_stitch.tcl flow/settings/kit.tcl \
  flow/settings/floorplan.tcl flow/settings/place.tcl

.PHONY: views floorplan place picture check-floorplan check-floorplan-bad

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

picture: doc/images/placement.png

doc/images/placement.png: $(LAYOUT)/placed.def flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ WIDTH=760 VIEWS=$(VIEWS) \
	  $(OPENROAD) -exit flow/picture.tcl > $(LAYOUT)/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT)/picture.log; exit 1; }

FLOORPLAN_DEF ?= $(LAYOUT)/placed.def
FLOORPLAN_LOG ?= $(LAYOUT)/check_floorplan.log

check-floorplan: $(FLOORPLAN_DEF) scripts/check_floorplan.tcl $(SRAM_VIEWS)
	@DEF=$(FLOORPLAN_DEF) VIEWS=$(VIEWS) $(OPENROAD) -exit scripts/check_floorplan.tcl > $(FLOORPLAN_LOG) 2>&1; \
	  status=$$?; grep '^pass\|^FAIL\|^open\|^info\|^floorplan check' $(FLOORPLAN_LOG); exit $$status

# the check must fail on a layout with a turned and a shifted sram, a hit map
# register between the sram columns and scan_en on the east edge
$(LAYOUT)/bad/placed.def: $(LAYOUT)/placed.def tests/cases/floorplan_bad.tcl
	mkdir -p $(@D)
	DEF=$< BAD_DEF=$@ VIEWS=$(VIEWS) $(OPENROAD) -exit tests/cases/floorplan_bad.tcl > $(@D)/mutate.log 2>&1 \
	  || { tail -20 $(@D)/mutate.log; exit 1; }

check-floorplan-bad: $(LAYOUT)/bad/placed.def
	! $(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$< FLOORPLAN_LOG=$(LAYOUT)/bad/check_floorplan.log
	grep -q 'macros in R0 or MX: .*(R90)' $(LAYOUT)/bad/check_floorplan.log
	grep -q 'macro top edges .*um above the .*grid: ' $(LAYOUT)/bad/check_floorplan.log
	grep -q 'general logic in the channels, such as u_hit_capture' $(LAYOUT)/bad/check_floorplan.log
	grep -q 'scan_en (east, planned north)' $(LAYOUT)/bad/check_floorplan.log
	@echo "check-floorplan failed on the bad layout, as it must"
