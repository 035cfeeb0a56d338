source flow/settings/kit.tcl
source flow/settings/reset_eco.tcl
set layout $::env(ECO_LAYOUT)

# a scratch session from the start layout's DEF: only the wiring of the change
# is routed here, and the splice carries it into the start layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(START_DEF)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc fail {message} {
  puts "reset eco: FAIL, $message"
  exit 1
}

proc find_iterm {inst pin} {
  set db_inst [[ord::get_db_block] findInst $inst]
  if {$db_inst eq "NULL"} {
    fail "no cell $inst"
  }
  set iterm [$db_inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "no pin $pin on $inst"
  }
  return $iterm
}

# a pin's shapes in the layout, as {layer x1 y1 x2 y2}
proc pin_boxes {iterm} {
  set transform [[$iterm getInst] getTransform]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

# a net's wiring as the DEF lists it, one element a statement: each element
# is the list of its boxes, a via with one box a layer
proc wire_shapes {net} {
  set shapes {}
  set ::labels([$net getName]) {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bbox [$via getBBox]
      set dx [expr {[$shape xMin] - [$bbox xMin]}]
      set dy [expr {[$shape yMin] - [$bbox yMin]}]
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      }
      lappend shapes $boxes
      lappend ::labels([$net getName]) [$via getName]
    } else {
      lappend shapes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      lappend ::labels([$net getName]) [[$shape getTechLayer] getName]
    }
  }
  return $shapes
}

proc distance {a b} {
  lassign $a - ax1 ay1 ax2 ay2
  lassign $b - bx1 by1 bx2 by2
  set dx [expr {max(0, max($bx1 - $ax2, $ax1 - $bx2))}]
  set dy [expr {max(0, max($by1 - $ay2, $ay1 - $by2))}]
  return [expr {hypot($dx, $dy)}]
}

proc overlaps {box window} {
  lassign $box - x1 y1 x2 y2
  lassign $window wx1 wy1 wx2 wy2
  return [expr {$x1 < $wx2 && $x2 > $wx1 && $y1 < $wy2 && $y2 > $wy1}]
}

proc spacing {layer} {
  return [[[[ord::get_db] getTech] findLayer $layer] getSpacing]
}

# the pins that change nets, each with its start net and its new one
set start_nets [dict create]
foreach line $reconnections {
  lassign $line inst pin from_inst from_pin
  foreach {i p} [list $inst $pin $from_inst $from_pin] {
    set net [[find_iterm $i $p] getNet]
    if {$net eq "NULL"} {
      fail "$i/$p has no net"
    }
    dict set start_nets $i/$p [$net getName]
  }
}
set lost [dict create]
set gained [dict create]
set changed_insts {}
foreach line $reconnections {
  lassign $line inst pin from_inst from_pin
  set old [dict get $start_nets $inst/$pin]
  set new [dict get $start_nets $from_inst/$from_pin]
  if {$old eq $new} {
    fail "$inst/$pin is on $new already"
  }
  dict lappend lost $old [list $inst $pin]
  dict lappend gained $new [list $inst $pin]
  lappend changed_insts $inst
  puts "reconnect $inst/$pin: $old to $new"
}

# what each changed net keeps: a net left with its driver alone that gains
# pins is routed anew, and every other net is cut at the pins it loses and
# tapped from what is left to the pins it gains
set rerouted {}
set tapped {}
set cuts [dict create]
set shapes [dict create]
foreach name [lsort -unique [concat [dict keys $lost] [dict keys $gained]]] {
  set net [$block findNet $name]
  dict set shapes $name [wire_shapes $net]
  set leaving [expr {[dict exists $lost $name] ? [dict get $lost $name] : {}}]
  set loads 0
  foreach iterm [$net getITerms] {
    set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal] && $key ni $leaving} {
      incr loads
    }
  }
  if {[dict exists $gained $name] && $loads == 0} {
    lappend rerouted $name
    dict set cuts $name [lsearch -all -regexp [dict get $shapes $name] .]
    lappend changed_insts [[[$net getFirstOutput] getInst] getName]
    puts "net $name: routed anew, [llength [dict get $shapes $name]] statements removed"
    continue
  }
  if {[dict exists $gained $name]} {
    lappend tapped $name
  }
  set removed {}
  foreach pin $leaving {
    set pin_shapes [pin_boxes [find_iterm {*}$pin]]
    set index 0
    foreach shape [dict get $shapes $name] {
      foreach box $shape {
        foreach pin_box $pin_shapes {
          if {[lindex $box 0] eq [lindex $pin_box 0] && [distance $box $pin_box] < [spacing [lindex $box 0]]} {
            lappend removed $index
          }
        }
      }
      incr index
    }
  }
  set removed [lsort -integer -unique $removed]
  if {[llength $leaving] > 0 && [llength $removed] == 0} {
    fail "no wire of $name touches the pins it loses"
  }
  dict set cuts $name $removed
  foreach index $removed {
    puts "net $name: cut statement $index, [lindex [dict get $shapes $name] $index]"
  }
}

# the window round the changed cells
set margin [expr {round($eco_window_margin * [$block getDbUnitsPerMicron])}]
set window {}
foreach inst [lsort -unique $changed_insts] {
  set bbox [[$block findInst $inst] getBBox]
  set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  if {$window eq ""} {
    set window $box
  } else {
    set window [list [expr {min([lindex $window 0], [lindex $box 0])}] [expr {min([lindex $window 1], [lindex $box 1])}] \
      [expr {max([lindex $window 2], [lindex $box 2])}] [expr {max([lindex $window 3], [lindex $box 3])}]]
  }
}
lassign $window wx1 wy1 wx2 wy2
set window [list [expr {$wx1 - $margin}] [expr {$wy1 - $margin}] [expr {$wx2 + $margin}] [expr {$wy2 + $margin}]]
puts "window: $window"

# the scratch netlist: the pins move to their new nets, and each tapped net
# gets a net of its own that joins the new pins to a port on what is left
set tap_nets [dict create]
set tap_ends [dict create]
foreach name $tapped {
  set tap [odb::dbNet_create $block reset_eco_tap_$name]
  dict set tap_nets $name $tap
  set bterm [odb::dbBTerm_create $tap reset_eco_tap_$name]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  set net_shapes [dict get $shapes $name]
  set cut_boxes [concat {*}[lmap index [dict get $cuts $name] {lindex $net_shapes $index}]]
  set ends {}
  set index 0
  foreach shape $net_shapes {
    if {$index ni [dict get $cuts $name]} {
      foreach box $shape {
        foreach cut_box $cut_boxes {
          if {[lindex $box 0] eq [lindex $cut_box 0] && [distance $box $cut_box] == 0} {
            lappend ends $index
          }
        }
      }
    }
    incr index
  }
  set ends [lsort -integer -unique $ends]
  if {[llength $ends] == 0} {
    fail "nothing of $name is left beside its cut"
  }
  foreach index $ends {
    foreach box [lindex $net_shapes $index] {
      set layer [$tech findLayer [lindex $box 0]]
      if {[$layer getType] eq "ROUTING"} {
        odb::dbBox_create $bpin $layer {*}[lrange $box 1 end]
      }
    }
  }
  dict set tap_ends $name $ends
  $bpin setPlacementStatus FIRM
  puts "net $name: tapped at statements $ends, beside the cut"
}
foreach line $reconnections {
  lassign $line inst pin from_inst from_pin
  set iterm [find_iterm $inst $pin]
  set new [dict get $start_nets $from_inst/$from_pin]
  $iterm disconnect
  if {[dict exists $tap_nets $new]} {
    $iterm connect [dict get $tap_nets $new]
  } else {
    $iterm connect [$block findNet $new]
  }
}

# every other wire in the window is held as an obstruction, and a band round
# the window closes the rest of the layout to the router
set held 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [string match reset_eco_tap_* $name]} {
    continue
  }
  if {$name in $rerouted} {
    odb::dbWire_destroy [$net getWire]
    continue
  }
  set net_shapes [expr {[dict exists $shapes $name] ? [dict get $shapes $name] : [wire_shapes $net]}]
  set skipped [expr {[dict exists $cuts $name] ? [dict get $cuts $name] : {}}]
  set ends [expr {[dict exists $tap_ends $name] ? [dict get $tap_ends $name] : {}}]
  set index 0
  foreach shape $net_shapes {
    if {$index ni $skipped} {
      foreach box $shape {
        set layer [$tech findLayer [lindex $box 0]]
        if {![overlaps $box $window] || ($index in $ends && [$layer getType] eq "ROUTING")} {
          continue
        }
        odb::dbObstruction_create $block $layer {*}[lrange $box 1 end]
        incr held
      }
    }
    incr index
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setSpecial
}
set die [$block getDieArea]
set band [expr {round(10 * [$block getDbUnitsPerMicron])}]
lassign $window wx1 wy1 wx2 wy2
set ring [list \
  [list [expr {$wx1 - $band}] [expr {$wy1 - $band}] [expr {$wx2 + $band}] $wy1] \
  [list [expr {$wx1 - $band}] $wy2 [expr {$wx2 + $band}] [expr {$wy2 + $band}]] \
  [list [expr {$wx1 - $band}] $wy1 $wx1 $wy2] \
  [list $wx2 $wy1 [expr {$wx2 + $band}] $wy2]]
foreach name $eco_layers {
  set layer [$tech findLayer $name]
  foreach box $ring {
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($x1, [$die xMin])}]
    set y1 [expr {max($y1, [$die yMin])}]
    set x2 [expr {min($x2, [$die xMax])}]
    set y2 [expr {min($y2, [$die yMax])}]
    if {$x2 > $x1 && $y2 > $y1} {
      odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    }
  }
}
puts "held: $held shapes in the window as obstructions"

# cells outside the window leave the scratch, as the router would otherwise
# work out the ways into every pin of the block
set kept 0
foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  if {[overlaps [list - [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] $window]} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
  }
}
puts "cells in the window: $kept"

# the change's own wiring
# the held wires fill most global-route edges in the window, while the
# detailed router sees their real room
set_routing_layers -signal [join $eco_layers -]
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer [lindex $eco_layers 0] -top_routing_layer [lindex $eco_layers end] \
  -output_drc $layout/reset_eco_drc.rpt -verbose 1
foreach name [concat $rerouted [lmap name $tapped {string cat reset_eco_tap_ $name}]] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    fail "the router left $name without a wire"
  }
}
write_def $layout/reset_eco_scratch.def

# the splice's instructions
set file [open $layout/reset_eco_splice.txt w]
foreach line $reconnections {
  lassign $line inst pin from_inst from_pin
  puts $file "move $inst $pin [dict get $start_nets $inst/$pin] [dict get $start_nets $from_inst/$from_pin]"
}
dict for {name removed} $cuts {
  puts $file "net $name [llength [dict get $shapes $name]] [join $::labels($name) ,]"
  foreach index $removed {
    puts $file "cut $name $index"
  }
}
foreach name $rerouted {
  puts $file "route $name $name"
}
foreach name $tapped {
  puts $file "route $name reset_eco_tap_$name"
}
close $file
puts "reset eco: routed [llength $rerouted] nets anew and [llength $tapped] taps"
