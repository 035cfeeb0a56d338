source flow/settings/kit.tcl
source $::env(SETTINGS)
source scripts/targets.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# misses listed in signoff/pending stay open without failing the check
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}

set failures {}
proc check {ok message {key ""}} {
  global failures pending
  if {$ok} {
    puts "pass  $message"
  } elseif {$key ne "" && $key in $pending} {
    puts "open  $message, listed as $key"
  } else {
    puts "FAIL  $message"
    lappend failures $message
  }
}
proc area {box} {
  global dbu
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}
proc inside {x y box} {
  return [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
}

# registers and macros keep their unit in their name; a cell without one belongs
# to the units it reaches through other such cells
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  return [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : ""}]
}
proc sram_side {inst} {
  global channel_units channel_ports
  set unit [unit_of [$inst getName]]
  if {$unit ne ""} {
    return [expr {$unit in $channel_units}]
  }
  set seen [dict create $inst 1]
  set front [list $inst]
  for {set depth 0} {$depth < 20 && [llength $front]} {incr depth} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach bterm [$net getBTerms] {
          foreach pattern $channel_ports {
            if {[string match $pattern [$bterm getName]]} {
              return 1
            }
          }
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $seen $neighbour]} {
            continue
          }
          dict set seen $neighbour 1
          set unit [unit_of [$neighbour getName]]
          if {$unit in $channel_units} {
            return 1
          } elseif {$unit eq ""} {
            lappend next $neighbour
          }
        }
      }
    }
    set front $next
  }
  return 0
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [area $core]

# macros: orientation and top edge on the routing grid
set macros {}
set macro_area 0.0
set stack_llx [$core xMax]
set turned {}
set off_grid {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macros $box
  set macro_area [expr {$macro_area + [area $box]}]
  set stack_llx [expr {min($stack_llx, [$box xMin])}]
  if {[$inst getOrient] ni {R0 MX}} {
    lappend turned "[$inst getName] ([$inst getOrient])"
  }
  set above [expr {fmod(double([$box yMax]) / $dbu, $sram_top_grid)}]
  if {$above < 0.8 || $above > 1.5} {
    lappend off_grid [format "%s (%.2f um)" [$inst getName] $above]
  }
}
check [expr {[llength $macros] == 2 * $stack_rows}] "[llength $macros] macros"
check [expr {[llength $turned] == 0}] "macros in R0 or MX[expr {[llength $turned] ? ": $turned" : ""}]"
check [expr {[llength $off_grid] == 0}] \
  "macro top edges 0.8 to 1.5 um above the $sram_top_grid um grid[expr {[llength $off_grid] ? ": $off_grid" : ""}]"

# cells in the west band and in the channels around the srams
set stack [odb::Rect]
$stack init $stack_llx [$core yMin] [$core xMax] [$core yMax]
set band_area [expr {$core_area - [area $stack]}]
set band_cells 0.0
set channel_count 0
set channel_area 0.0
set general_cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set cell [area $box]
  set cell_area [expr {$cell_area + $cell}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![inside $x $y $stack]} {
    set band_cells [expr {$band_cells + $cell}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set channel_area [expr {$channel_area + $cell}]
    incr channel_count
    if {![sram_side $inst]} {
      lappend general_cells [$inst getName]
    }
  }
}
set utilization [expr {$band_cells / $band_area}]
lassign $utilization_range low high
check [expr {$utilization >= $low && $utilization <= $high}] \
  [format "utilization %.1f%% of the west band (%.0f um2 over %.0f um2), target %.0f to %.0f%%" \
    [expr {100 * $utilization}] $band_cells $band_area [expr {100 * $low}] [expr {100 * $high}]]
puts [format "info  cells and macros over the core %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
set aspect [expr {double([$core dy]) / [$core dx]}]
lassign $aspect_range low high
check [expr {$aspect >= $low && $aspect <= $high}] \
  [format "aspect ratio %.2f (core %.1f x %.1f um), target %.2f to %.2f" \
    $aspect [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $low $high] floorplan_aspect_ratio
puts [format "info  %d cells (%.0f um2) in the channels" $channel_count $channel_area]
check [expr {[llength $general_cells] == 0}] \
  [format "%d cells of general logic in the channels%s" [llength $general_cells] \
    [expr {[llength $general_cells] ? ", such as [lindex $general_cells 0]" : ""}]]

# pins: side, span of the west band, routing layer
set bottom [[[[ord::get_db] getTech] findLayer [lindex $routing_layers 0]] getRoutingLevel]
set top [[[[ord::get_db] getTech] findLayer [lindex $routing_layers 1]] getRoutingLevel]
set wrong_side {}
set wrong_layer {}
set outside_band {}
set west_order {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                  [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "none"}]
  set planned none
  foreach {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $edge
      }
    }
  }
  if {$side ne $planned} {
    lappend wrong_side "$name ($side, planned $planned)"
  }
  if {$side in {north south} && ([$box xMin] < [$core xMin] || [$box xMax] > $stack_llx)} {
    lappend outside_band $name
  }
  if {$side eq "west"} {
    lappend west_order [list $name [$box yMin]]
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level < $bottom || $level > $top} {
        lappend wrong_layer "$name ([[$shape getTechLayer] getName])"
      }
    }
  }
}
check [expr {[llength $wrong_side] == 0}] "pin sides[expr {[llength $wrong_side] ? ": [lrange $wrong_side 0 4]" : ""}]"
check [expr {[llength $outside_band] == 0}] "north and south pins within the west band[expr {[llength $outside_band] ? ": [lrange $outside_band 0 4]" : ""}]"
check [expr {[llength $wrong_layer] == 0}] "pins on [join $routing_layers " to "][expr {[llength $wrong_layer] ? ": [lrange $wrong_layer 0 4]" : ""}]"

# the flow's routing layers
check [expr {$signal_layers eq $routing_layers}] \
  "flow's signal layers [join $signal_layers " to "], target [join $routing_layers " to "]"

# hit map from the north: wire channels in order, then strip channels in order
set sequence {}
foreach pin [lsort -integer -decreasing -index 1 $west_order] {
  if {[regexp {^hit_(wire|strip)_\w+\[(\d+)\]$} [lindex $pin 0] -> kind channel]} {
    lappend sequence [expr {($kind eq "strip" ? 1000 : 0) + $channel}]
  }
}
check [expr {$sequence eq [lsort -integer $sequence]}] "hit map pins in channel order"

# supply: straps up to the top supply layer, level straps present
set supply_top [[[[ord::get_db] getTech] findLayer $supply_top_layer] getRoutingLevel]
foreach net_name {VPWR VGND} {
  set levels {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend levels [[$wire getTechLayer] getRoutingLevel]
      }
    }
  }
  set highest [tcl::mathfunc::max {*}$levels]
  check [expr {$highest == $supply_top}] "$net_name straps up to $supply_top_layer"
}

if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failed"
  exit 1
}
puts "floorplan check: passed"
