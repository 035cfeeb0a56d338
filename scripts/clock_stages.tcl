source flow/settings/kit.tcl
source flow/settings/cts.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $views/${sram_master}_TT_1p8V_25C.lib
read_def $::env(DEF)
read_sdc constraints/func.sdc
unset_timing_derate
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# the timing graph is built on the first query of the registers
set sinks [all_registers -edge_triggered -clock_pins]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# each clock cell by kind: its delay at ss from input to output and the
# distance from the cell that drives it
set kinds {tree clkbuf_* below clock_gate_delay_* leaves clock_balance_*}
foreach {kind pattern} $kinds {
  set delays($kind) {}
  set spacings($kind) {}
}
foreach {kind pattern} $kinds {
  foreach cell [get_cells -quiet $pattern] {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
      continue
    }
    set edge [expr {[string match *inv* [get_property $cell ref_name]] ? "arrival_max_fall" : "arrival_max_rise"}]
    lappend delays($kind) [expr {[get_property $outputs arrival_max_rise] - [get_property $inputs $edge]}]
    set inst [sta::sta_to_db_inst $cell]
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver ne ""} {
      lassign [centre $inst] x y
      lassign [centre $driver] driver_x driver_y
      lappend spacings($kind) [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $units}]
    }
  }
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

foreach {kind pattern} $kinds {
  if {[llength $delays($kind)] == 0} {
    puts "$kind: no cells"
    continue
  }
  puts [format "%s: %d cells, delay at ss median %.3f ns (%.3f to %.3f), spacing from the driving cell median %.0f um, 90%% within %.0f um" \
    $kind [llength $delays($kind)] [median $delays($kind)] [lindex [lsort -real $delays($kind)] 0] \
    [lindex [lsort -real $delays($kind)] end] [median $spacings($kind)] \
    [lindex [lsort -real $spacings($kind)] [expr {int(0.9 * [llength $spacings($kind)])}]]]
}
