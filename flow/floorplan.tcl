source flow/settings/kit.tcl
source flow/settings/floorplan.tcl
source flow/scan_swap.tcl
set layout $::env(LAYOUT)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design sector_logic
set_thread_count $::env(THREADS)

# cells that break the implant rules beside their neighbours
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $npc_swaps $master]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $npc_swaps $master]]
    incr swapped
  }
}
puts "npc swap: $swapped cells"

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

set row_site [[$db findMaster $tap_master] getSite]
set site_width [microns [$row_site getWidth]]
set row_height [microns [$row_site getHeight]]
set tap_width [microns [[$db findMaster $tap_master] getWidth]]
set sram [$db findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]

# stack height, top edges on the routing grid
set row_pitch [expr {round(($sram_height + $row_channel) / $sram_top_grid) * $sram_top_grid}]
set core_llx [snap_up $die_margin $site_width]
set core_lly [snap_up $die_margin $row_height]
set first_top [expr {[snap_up [expr {$core_lly + $stack_margin + $sram_height - $sram_top_offset}] $sram_top_grid] + $sram_top_offset}]
set last_top [expr {$first_top + ($stack_rows - 1) * $row_pitch}]
set core_ury [expr {$core_lly + [snap_up [expr {$last_top + $stack_margin - $core_lly}] $row_height]}]
set core_height [expr {$core_ury - $core_lly}]

# cell area with every flop in its scan form
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set scan [scan_master $master]
  if {$scan ne "NULL"} {
    set master $scan
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# west band at the starting utilization, taps in checkerboard every 2 x distance
set tap_share [expr {$tap_width / (2.0 * $tap_distance)}]
set band_width [snap_up [expr {$cell_area / ($core_height * ($utilization - $tap_share))}] $site_width]
set west_column_x [expr {$core_llx + $band_width}]
set east_column_x [expr {$west_column_x + [snap_up [expr {$sram_width + $column_channel}] $site_width]}]
set core_urx [expr {$east_column_x + [snap_up [expr {$sram_width + $east_channel}] $site_width]}]
set die_width [expr {$core_urx + $core_llx}]
set die_height [expr {$core_ury + $core_lly}]
puts [format "outline: cells %.0f um2, band %.2f um, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $band_width [expr {$core_urx - $core_llx}] $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/make_tracks.tcl

# srams by row, the north row first
set row_index 0
foreach row $sram_rows {
  set top [expr {$last_top - $row_index * $row_pitch}]
  set orientation [expr {$row_index in $mirrored_rows ? "MX" : "R0"}]
  foreach slot $row x [list $west_column_x $east_column_x] {
    set matches {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $sram_master && [string first .$slot. [string map {\\ {}} [$inst getName]]] >= 0} {
        lappend matches [$inst getName]
      }
    }
    if {[llength $matches] != 1} {
      error "sram $slot: [llength $matches] instances match"
    }
    place_macro -macro_name [lindex $matches 0] -location [list $x [expr {$top - $sram_height}]] \
      -orientation $orientation -exact
  }
  incr row_index
}

# channels between and around the srams take no general logic
set blockages {}
lappend blockages [list $west_column_x $core_lly $core_urx [expr {$first_top - $sram_height}]]
lappend blockages [list $west_column_x $last_top $core_urx $core_ury]
for {set row 0} {$row < $stack_rows - 1} {incr row} {
  set top [expr {$first_top + $row * $row_pitch}]
  lappend blockages [list $west_column_x $top $core_urx [expr {$top + $row_pitch - $sram_height}]]
}
lappend blockages [list [expr {$west_column_x + $sram_width}] $core_lly $east_column_x $core_ury]
lappend blockages [list [expr {$east_column_x + $sram_width}] $core_lly $core_urx $core_ury]
foreach box $blockages {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

source flow/pins.tcl
swap_scan_flops scan_en
source flow/grid.tcl

write_db $layout/floorplan.odb
write_def $layout/floorplan.def
