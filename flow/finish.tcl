source flow/settings/kit.tcl
source flow/settings/finish.tcl
set layout $::env(LAYOUT)

# the slow library first, as it sets the units
foreach lib [concat [lindex $slow_libs 0] $fast_libs] {
  read_liberty $lib
}
read_db $layout/eco.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# written ahead of the extraction, which drops the router's patches
write_db $layout/final.odb
write_def $layout/final.def

# the router's own checks on the whole layout
puts "antenna violations: [check_antennas -report_file $layout/final_antenna.rpt]"
drt::check_drc -output_file $layout/final_drc.rpt

# placed cells without fill and decap
set cells 0
foreach inst [$block getInsts] {
  if {![regexp $physical_pattern [[$inst getMaster] getName]]} {
    incr cells
  }
}
puts "instances: $cells without fill and decap, [llength [$block getInsts]] in all"
report_design_area

# cells without logic have no timing view, so they are taken out of this
# session's copy before the netlist is written
foreach inst [$block getInsts] {
  if {[regexp $physical_pattern [[$inst getMaster] getName]] || [[$inst getMaster] getName] eq $tap_master} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $layout/final.v

set ::clock_tree_built 1
source flow/scenes.tcl
dict for {corner extreme} $corner_extremes {
  extract_parasitics -ext_model_file [format $extraction_rules $extreme]
  write_spef $layout/final_$extreme.spef
}
foreach scene [get_scenes] {
  set corner [lindex [split [get_name $scene] _] end]
  read_spef -corner [get_name $scene] $layout/final_[dict get $corner_extremes $corner].spef
}
source flow/report_scenes.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators
