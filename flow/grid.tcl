add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VPWR -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -power VPWR -ground VGND

# rails, upright straps between the srams, level straps over everything
define_pdn_grid -name core
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer $vertical_strap_layer -width $vertical_strap_width \
  -pitch $vertical_strap_pitch -offset [expr {$vertical_strap_pitch / 2}]
add_pdn_stripe -grid core -layer $horizontal_strap_layer -width $horizontal_strap_width \
  -pitch $horizontal_strap_pitch -offset [expr {$horizontal_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers [list $rail_layer $vertical_strap_layer]
add_pdn_connect -grid core -layers [list $vertical_strap_layer $horizontal_strap_layer]

# level straps land on the srams' upright supply pins at every crossing
define_pdn_grid -name sram -macro -cells $sram_master -halo [lrepeat 4 $sram_halo]
add_pdn_connect -grid sram -layers [list $vertical_strap_layer $horizontal_strap_layer]

pdngen

# feed points at the west and east ends of every level strap that reaches both die edges
set die [$block getDieArea]
set inset [expr {$horizontal_strap_width / 2}]
set feed [open $layout/feed_points.toml w]
puts $feed {[power]}
foreach net_name {VPWR VGND} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $horizontal_strap_layer
          || [$wire xMin] != [$die xMin] || [$wire xMax] != [$die xMax]} {
        continue
      }
      set y [microns [$wire yCenter]]
      lappend points [format {["%s", %.3f, %.3f]} $horizontal_strap_layer [expr {[microns [$wire xMin]] + $inset}] $y]
      lappend points [format {["%s", %.3f, %.3f]} $horizontal_strap_layer [expr {[microns [$wire xMax]] - $inset}] $y]
    }
  }
  puts $feed "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
close $feed
