proc bus_bits {name} {
  set bits {}
  for {set bit 0} {[[ord::get_db_block] findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# pins go onto the routing tracks of their layer
proc on_track {layer_name axis value} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($origin + round(($value * $dbu - $origin) / $step) * $step) / $dbu}]
}

proc place_edge_pins {pins edge layer first step} {
  global pin_length
  set die [[ord::get_db_block] getDieArea]
  set width [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  set inset [expr {$pin_length / 2}]
  set position $first
  foreach pin $pins {
    switch $edge {
      west  { set location [list $inset [on_track $layer y $position]] }
      east  { set location [list [expr {[microns [$die xMax]] - $inset}] [on_track $layer y $position]] }
      south { set location [list [on_track $layer x $position] $inset] }
      north { set location [list [on_track $layer x $position] [expr {[microns [$die yMax]] - $inset}]] }
    }
    set size [expr {$edge in {west east} ? [list $pin_length $width] : [list $width $pin_length]}]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
}

# hit map, channel by channel from the north: wire layers, strobe, strip layers
set west_pins {}
set wire_layers {hit_wire_l0 hit_wire_l1 hit_wire_l2 hit_wire_pivot}
for {set channel 0} {$channel < [llength [bus_bits hit_wire_pivot]]} {incr channel} {
  foreach layer $wire_layers {
    lappend west_pins "$layer\[$channel\]"
  }
}
lappend west_pins hit_strobe
set strip_layers {hit_strip_l0 hit_strip_l1 hit_strip_pivot}
for {set channel 0} {$channel < [llength [bus_bits hit_strip_pivot]]} {incr channel} {
  foreach layer $strip_layers {
    lappend west_pins "$layer\[$channel\]"
  }
}
set west_span [expr {([llength $west_pins] - 1) * $pin_pitch}]
if {$west_span > $core_height} {
  error "west pins need $west_span um, the core is $core_height um high"
}
set first_y [expr {($core_lly + $core_ury + $west_span) / 2}]
place_edge_pins $west_pins west $pin_layer_horizontal $first_y -$pin_pitch

# candidates beside the middle channel, where the sorter sits
set east_pins [concat cand_strobe [bus_bits cand_first] [bus_bits cand_second]]
set middle_y [expr {$first_top + ($stack_rows / 2 - 1) * $row_pitch + ($row_pitch - $sram_height) / 2}]
set first_y [expr {$middle_y + ([llength $east_pins] - 1) * $pin_pitch / 2}]
place_edge_pins $east_pins east $pin_layer_horizontal $first_y -$pin_pitch

# inner station and clock on the south edge, ring and scan on the north edge,
# each spread over the west band
set south_pins [concat [bus_bits inner_map] core_rst_n core_clk [bus_bits inner_tile]]
set step [expr {$band_width / ([llength $south_pins] + 1)}]
place_edge_pins $south_pins south $pin_layer_vertical [expr {$core_llx + $step}] $step

set north_pins [concat ring_clk ring_rst_n ring_in_frame [bus_bits ring_in_data] \
  ring_out_frame [bus_bits ring_out_data] test_mode scan_en]
foreach scan_in [bus_bits scan_in] scan_out [bus_bits scan_out] {
  lappend north_pins $scan_in $scan_out
}
set step [expr {$band_width / ([llength $north_pins] + 1)}]
place_edge_pins $north_pins north $pin_layer_vertical [expr {$core_llx + $step}] $step
