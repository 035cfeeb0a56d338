source flow/settings/kit.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
set layout $::env(LAYOUT)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $layout/floorplan.odb
set timing_driven [file exists $::env(SDC)]
if {$timing_driven} {
  read_sdc $::env(SDC)
}
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]

source flow/sram_capture.tcl

# the strobe reaches gate enables and logic, so it gets its own input buffer,
# which later repairs must keep
insert_buffer -net $strobe_port -buffer_cell $port_buffer -buffer_name ${strobe_port}_buffer \
  -net_name ${strobe_port}_buffered
set_dont_touch [get_cells ${strobe_port}_buffer*]

# global placement, timing driven once the constraints exist
set options [list -density $place_density -pad_left $global_padding -pad_right $global_padding]
if {$timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options
foreach register $capture_registers {
  $register setPlacementStatus PLACED
}

source flow/scan_stitch.tcl

# the revision keeps one tie cell a bit, so that a metal-only change can move
# a bit's wire to the cell's other pin
set_dont_touch [get_cells u_revision.g_bit*.u_tie]

# ties next to their loads, then slew, load and fanout
repair_tie_fanout $tie_cell/LO
repair_tie_fanout $tie_cell/HI
estimate_parasitics -placement
repair_design

set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
detailed_placement
improve_placement

# legalizing and the swaps move cells far beside the srams, so repair once more
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_design_area
if {$timing_driven} {
  report_worst_slack -max
  report_tns
}

write_db $layout/placed.odb
write_def $layout/placed.def
