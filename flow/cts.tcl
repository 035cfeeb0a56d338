source flow/settings/kit.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
set layout $::env(LAYOUT)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $layout/placed.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]

source flow/clock_gates.tcl
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
detailed_placement

# one tree for core_clk, which also reaches the ring domain through the clock
# mux, so that the ring registers shift in step with the core in test mode
clock_tree_synthesis -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -buf_list $clock_cells
report_cts

# a gate with a few registers may be left to drive them itself
set unbuffered 0
foreach gate [concat $gates [$block findInst $clock_mux]] {
  set gated [[lindex [lmap iterm [$gate getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [$iterm isClocked]} {
      $gate setDoNotTouch 0
      insert_buffer -net [$gated getName] -buffer_cell $clock_buffer \
        -buffer_name [$gate getName]_buffer -net_name [$gated getName]_buffered
      $gate setDoNotTouch 1
      incr unbuffered
      break
    }
  }
}
puts "clock gates given a buffer: $unbuffered"
detailed_placement

# the tree and its registers stay as they were built: later repairs neither
# size the tree's cells nor move anything that a clock net reaches
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      $inst setDoNotTouch 1
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
}
check_placement -verbose

write_db $layout/cts.odb
write_def $layout/cts.def
