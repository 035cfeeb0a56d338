source flow/settings/kit.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/settings/cts.tcl
source flow/clock_balance.tcl
set layout $::env(LAYOUT)

# the slow library first, as it sets the units
foreach lib [concat [lindex $slow_libs 0] $fast_libs] {
  read_liberty $lib
}
read_db $layout/route.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
set_dont_use $dont_use

# rerouted nets keep to the layers of the global route, clock nets to the upper ones
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]

set movable_around {}

# each scene on the wires as extracted at its own corner
proc read_extracted {stage} {
  global corner_extremes extraction_rules layout
  foreach extreme [lsort -unique [lmap {corner extreme} $corner_extremes {set extreme}]] {
    extract_parasitics -ext_model_file [format $extraction_rules $extreme]
    write_spef $layout/${stage}_$extreme.spef
  }
  foreach scene [get_scenes] {
    set corner [lindex [split [get_name $scene] _] end]
    read_spef -corner [get_name $scene] $layout/${stage}_[dict get $corner_extremes $corner].spef
  }
}

# one round of repair on the extracted wires; cells that stay as they are keep
# their place, so that only new and resized cells and their nets are routed again
proc repair_round {steps} {
  global decap_cells fill_cells tie_cell tie_padding layout antenna_rounds diode_cell antenna_margin
  set block [ord::get_db_block]
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set kept [$inst getName] [[$inst getMaster] getName]
    }
  }

  # remove_fillers leaves the decap cells, which fill every gap of three sites
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [concat $decap_cells $fill_cells]} {
      odb::dbInst_destroy $inst
    }
  }
  global_route -start_incremental
  uplevel #0 $steps

  # repair may have removed or resized some of them; cells around a new chain
  # of delay cells may move aside, as the band has little room in places
  set kept [lmap {name master} $kept {
    set inst [$block findInst $name]
    expr {$inst eq "NULL" || [[$inst getMaster] getName] ne $master ? [continue] : $inst}
  }]
  set window [expr {round($::balance_room * [$block getDbUnitsPerMicron])}]
  foreach point $::movable_around {
    lassign $point x y
    set kept [lmap inst $kept {
      lassign [$inst getLocation] inst_x inst_y
      expr {abs($inst_x - $x) < $window && abs($inst_y - $y) < $window ? [continue] : $inst}
    }]
  }
  set ::movable_around {}
  foreach inst $kept {
    $inst setPlacementStatus LOCKED
  }
  set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }

  # fill, decap and diodes from the routing step already stand beside some tie
  # cells, which is legal, so the padding is lifted before the check
  set_placement_padding -masters $tie_cell -left 0 -right 0
  check_placement -verbose
  global_route -end_incremental
  filler_placement [concat $decap_cells $fill_cells]
  global_connect
  detailed_route -output_drc $layout/eco_drc.rpt -verbose 1

  # a long net that the router laid anew may break the antenna rule again
  for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $layout/eco_drc.rpt -verbose 1
  }
}

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

read_extracted eco_before
source flow/report_scenes.tcl

# the tree is balanced on the extracted wires first, as the delay cells move
# the slack of the paths between the branches: the gates, then the leaves
repair_round "balance_gates clock_gate_delay"
read_extracted eco_balance
for {set round 1} {$round <= $balance_rounds && [off_leaves] > 0} {incr round} {
  repair_round "balance_leaves clock_balance_$round"
  read_extracted eco_balance
}
balance_leaves clock_balance_report 0

repair_round {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again
}
read_extracted eco_after
source flow/report_scenes.tcl

# the router detours round the crowded channel mouths, so some new nets come
# out longer than their estimate and miss the slew limit once extracted
for {set round 1} {$round <= $eco_limit_rounds && [limit_violations] > 0} {incr round} {
  puts "limit repair round $round: [limit_violations] slew and load violations on the extracted wires"
  repair_round {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  }
  read_extracted eco_after
}
puts "slew and load violations on the extracted wires: [limit_violations]"
check_antennas -report_file $layout/eco_antenna.rpt
source flow/report_scenes.tcl

write_db $layout/eco.odb
write_def $layout/eco.def
