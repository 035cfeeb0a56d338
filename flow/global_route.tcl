source flow/settings/kit.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
set layout $::env(LAYOUT)

# the slow library first, as it sets the units
foreach lib [concat [lindex $slow_libs 0] $fast_libs] {
  read_liberty $lib
}
read_db $layout/post_cts.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
set_dont_use $dont_use

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $layout/congestion.rpt
estimate_parasitics -global_routing
source flow/report_scenes.tcl

# repair on the global routes, which are then mended where cells changed
proc repair_on_routes {steps} {
  global_route -start_incremental
  uplevel #0 $steps
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding

# a crowded die is routed anew after the first round of timing repair, so a
# second one follows; the mending then leads some nets round the crowded channel
# mouths, which rounds of limit repair alone buffer
for {set round 1} {$round <= $timing_rounds} {incr round} {
  set limits [repair_on_routes {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
  }]
  puts "timing repair round $round: $limits slew and load violations on the new routes"
}
for {set round 1} {$round <= $limit_rounds && $limits > 0} {incr round} {
  set limits [repair_on_routes {repair_design -slew_margin $slew_margin -cap_margin $cap_margin}]
  puts "limit repair round $round: $limits slew and load violations on the new routes"
}

# incremental mending leaves the overflow of the first routes in place, so the
# repaired netlist is routed again as a whole
global_route -congestion_report_file $layout/congestion_repaired.rpt
estimate_parasitics -global_routing
source flow/report_scenes.tcl

repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose

write_db $layout/global_route.odb
write_def $layout/global_route.def
