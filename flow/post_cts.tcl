source flow/settings/kit.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
set layout $::env(LAYOUT)

# the slow library first, as it sets the units
foreach lib [concat [lindex $slow_libs 0] $fast_libs] {
  read_liberty $lib
}
read_db $layout/cts.odb

# port budgets count from the mean clock arrival of the tree; the constraints
# are read once only, as a second reading drops the reference pins
set ::clock_tree_built 1
source flow/scenes.tcl
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
set_dont_use $dont_use

# repair at both corners, with a hold margin for the routes to come
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
source flow/report_scenes.tcl

write_db $layout/post_cts.odb
write_def $layout/post_cts.def
