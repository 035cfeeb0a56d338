source flow/settings/kit.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/settings/function_eco.tcl
set layout $::env(ECO_LAYOUT)

# the slow library first, as it sets the units
foreach lib [concat [lindex $slow_libs 0] $fast_libs] {
  read_liberty $lib
}
read_db $::env(START_DB)
set ::clock_tree_built 1
source flow/scenes.tcl
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "function eco: FAIL, $message"
  exit 1
}

# verilog names against the database's, which escape brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} [string trimleft $name \\]]
}

set directions [dict create]
proc is_output {master pin} {
  global directions
  if {![dict exists $directions $master $pin]} {
    set found [[ord::get_db] findMaster $master]
    set mterm [$found findMTerm $pin]
    if {$mterm eq "NULL"} {
      set mterm [$found findMTerm "$pin\[0\]"]
    }
    if {$mterm eq "NULL"} {
      fail "$master has no pin $pin"
    }
    dict set directions $master $pin [expr {[$mterm getIoType] eq "OUTPUT"}]
  }
  return [dict get $directions $master $pin]
}

# patched netlist: every cell with its pins, and the driver of every net
set cells [dict create]
set drivers [dict create]
set ports [dict create]
set file [open $::env(ECO_NETLIST)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range port]} {
    dict set ports $port $direction
  } elseif {[regexp {^\s*(sky130_\S+)\s+(\S+)\s+\($} $line -> master name]} {
    set cell [string trimleft $name \\]
    dict set cells $cell master $master
    dict set cells $cell pins {}
  } elseif {[regexp {^\s*\.(\w+)\(\{(.*)\}\),?$} $line -> pin bus]} {
    # a memory's bus, most significant bit first
    set bits [lmap bit [split $bus ,] {string trim $bit}]
    if {[is_output [dict get $cells $cell master] $pin]} {
      set index [llength $bits]
      foreach net $bits {
        dict set drivers $net [list $cell "$pin\[[incr index -1]\]"]
      }
    }
  } elseif {[regexp {^\s*\.(\w+)\((.*)\),?$} $line -> pin net]} {
    set net [string trim $net]
    dict set cells $cell pins $pin $net
    if {[is_output [dict get $cells $cell master] $pin]} {
      dict set drivers $net [list $cell $pin]
    }
  } elseif {[regexp {^\s*assign\s} $line]} {
    fail "the netlist has an assignment, which the cone copy does not follow: $line"
  }
}
close $file
puts "netlist: [dict size $cells] cells"

# fan-in cone of each changed register, up to registers and ports
set cone {}
set leaves [dict create]
foreach register $eco_registers {
  if {![dict exists $cells $register]} {
    fail "no register $register in the patched netlist"
  }
  set pending [list [dict get $cells $register pins D]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    if {![dict exists $drivers $net]} {
      regexp {^([^\[ ]+)} $net -> port
      if {![dict exists $ports $port]} {
        fail "cone net $net has no driver"
      }
      dict set leaves $net [list port $net]
      continue
    }
    lassign [dict get $drivers $net] cell pin
    set master [dict get $cells $cell master]
    if {[regexp $sequential_pattern $master]} {
      dict set leaves $net [list register $cell $pin]
      continue
    }
    if {$cell ni $cone} {
      lappend cone $cell
    }
    dict for {input input_net} [dict get $cells $cell pins] {
      if {![is_output $master $input]} {
        lappend pending $input_net
      }
    }
  }
}
puts "cone: [llength $cone] cells, [dict size $leaves] inputs"

# the registers in the database, and the nets their old inputs came from
set registers [dict create]
set carried [dict create]
foreach register $eco_registers {
  set inst [$block findInst [db_name $register]]
  if {$inst eq "NULL"} {
    fail "no register [db_name $register] in the layout"
  }
  dict set registers $register $inst
  set old [[$inst findITerm D] getNet]
  set source $old
  while {1} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || ![regexp $buffer_pattern [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set source [[[$driver getInst] findITerm A] getNet]
  }
  dict set carried [$source getName] $old
  puts "register [$inst getName]: old input [$old getName], carried from [$source getName]"
}

# cone inputs in the database
set mapped [dict create]
dict for {net leaf} $leaves {
  if {[lindex $leaf 0] eq "port"} {
    set bterm [$block findBTerm [db_name $net]]
    if {$bterm eq "NULL"} {
      fail "no port [db_name $net] in the layout"
    }
    set db_net [$bterm getNet]
  } else {
    lassign $leaf kind cell pin
    set inst [$block findInst [db_name $cell]]
    if {$inst eq "NULL"} {
      fail "no register [db_name $cell] in the layout"
    }
    set db_net [[$inst findITerm $pin] getNet]
  }
  if {[dict exists $carried [$db_net getName]]} {
    set db_net [dict get $carried [$db_net getName]]
  }
  dict set mapped $net $db_net
  puts "input $net: [$db_net getName]"
}

# a new cell that reads a net of the release goes beside that net's driver,
# which was sized for the loads it had; any other goes to the median of the
# pins it connects, where its wires are shortest
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc median {values} {
  set values [lsort -real $values]
  set middle [expr {[llength $values] / 2}]
  if {[llength $values] % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}

set fixed [dict create]
dict for {net db_net} $mapped {
  set driver [$db_net getFirstOutput]
  if {$driver ne "NULL"} {
    dict set fixed $net [centre [$driver getInst]]
  } else {
    dict set fixed $net [centre [lindex [$db_net getBTerms] 0]]
  }
}
dict for {register inst} $registers {
  dict set fixed [dict get $cells $register pins D] [centre $inst]
}
set places [dict create]
foreach cell $cone {
  dict set places $cell [lindex [dict values $fixed] 0]
}
for {set round 0} {$round < $placement_rounds} {incr round} {
  foreach cell $cone {
    set points {}
    dict for {pin net} [dict get $cells $cell pins] {
      if {[dict exists $mapped $net]} {
        lappend points [dict get $fixed $net]
      }
    }
    if {[llength $points] == 0} {
      dict for {pin net} [dict get $cells $cell pins] {
        if {[dict exists $fixed $net]} {
          lappend points [dict get $fixed $net]
        }
        foreach other $cone {
          if {$other ne $cell && $net in [dict values [dict get $cells $other pins]]} {
            lappend points [dict get $places $other]
          }
        }
      }
    }
    dict set places $cell [list [median [lmap point $points {lindex $point 0}]] \
      [median [lmap point $points {lindex $point 1}]]]
  }
}

# fill and decap make room for the new cells and the buffers of their nets,
# and are placed again after routing
set physical [concat $decap_cells $fill_cells]
proc clear_fill {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::physical} {
      odb::dbInst_destroy $inst
    }
  }
}

# every start cell keeps its place, and only new cells are legalized
proc place_new_cells {} {
  set block [ord::get_db_block]
  set kept [lmap name [dict keys $::start_status] {
    set inst [$block findInst $name]
    expr {$inst eq "NULL" ? [continue] : $inst}
  }]
  foreach inst $kept {
    $inst setPlacementStatus LOCKED
  }
  set_placement_padding -masters $::tie_cell -left $::tie_padding -right $::tie_padding
  detailed_placement
  set_placement_padding -masters $::tie_cell -left 0 -right 0
  foreach inst $kept {
    $inst setPlacementStatus [dict get $::start_status [$inst getName]]
  }
  check_placement -verbose
}

# detailed routing, antennas and the extraction at each corner's extreme
proc route_and_extract {} {
  global layout antenna_rounds diode_cell antenna_margin corner_extremes extraction_rules
  filler_placement $::physical
  global_connect
  detailed_route -output_drc $layout/eco_drc.rpt -verbose 1

  # a net that the router laid anew may break the antenna rule
  for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $layout/eco_drc.rpt -verbose 1
  }

  foreach extreme [lsort -unique [dict values $corner_extremes]] {
    extract_parasitics -ext_model_file [format $extraction_rules $extreme]
    write_spef $layout/eco_$extreme.spef
  }
  foreach scene [get_scenes] {
    set corner [lindex [split [get_name $scene] _] end]
    read_spef -corner [get_name $scene] $layout/eco_[dict get $corner_extremes $corner].spef
  }
}

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set start_status [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $physical} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
  }
}

clear_fill
global_route -start_incremental

# the cone's cells and nets, then the registers' inputs
set count 0
set new_cells {}
set new_nets [dict create]
foreach cell $cone {
  set master [$db findMaster [dict get $cells $cell master]]
  set inst [odb::dbInst_create $block $master $eco_prefix[incr count]]
  lassign [dict get $places $cell] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  dict for {pin net} [dict get $cells $cell pins] {
    if {[dict exists $mapped $net]} {
      set db_net [dict get $mapped $net]
    } elseif {[dict exists $new_nets $net]} {
      set db_net [dict get $new_nets $net]
    } else {
      set db_net [odb::dbNet_create $block ${eco_prefix}net_[dict size $new_nets]]
      dict set new_nets $net $db_net
    }
    [$inst findITerm $pin] connect $db_net
  }
  puts [format "cell %s %s for %s about %.1f %.1f um" [$inst getName] [$master getName] $cell \
    [expr {$x / $units}] [expr {$y / $units}]]
}
set touched [lmap net [dict values $mapped] {$net getName}]
dict for {register inst} $registers {
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  set net [dict get $cells $register pins D]
  if {[dict exists $new_nets $net]} {
    set db_net [dict get $new_nets $net]
  } elseif {[dict exists $mapped $net]} {
    set db_net [dict get $mapped $net]
  } else {
    fail "the input of $register is driven by nothing in the cone"
  }
  $iterm disconnect
  $iterm connect $db_net
  lappend touched [$old getName]
  puts "register [$inst getName]: input from [$db_net getName]"
}
set touched [concat $touched [lmap net [dict values $new_nets] {$net getName}]]

# cells that now drive nothing are swept, back along their inputs
set removed 0
set pending $touched
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getBTerms] ne "" || [$net isSpecial]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set driver [$net getFirstOutput]
  if {[llength $loads] > 0 || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[regexp $sequential_pattern [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [[$iterm getNet] getName]
    }
  }
  puts "swept [$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}

# a new net of one load longer than the wire length gets a chain of evenly
# spaced buffers, as the router lays long nets round the crowded channel
# mouths and the estimate then reads them short
set chained 0
dict for {net db_net} $new_nets {
  set driver [$db_net getFirstOutput]
  set loads [lmap iterm [$db_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {$driver eq "NULL" || [llength $loads] != 1} {
    continue
  }
  lassign [centre [$driver getInst]] from_x from_y
  lassign [centre [[lindex $loads 0] getInst]] to_x to_y
  set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / $units}]
  set count [expr {int(ceil($length / $eco_wire_length)) - 1}]
  set chain_net [$db_net getName]
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set x [expr {($from_x + $share * ($to_x - $from_x)) / $units}]
    set y [expr {($from_y + $share * ($to_y - $from_y)) / $units}]
    set buffer [insert_buffer -buffer_cell $eco_buffer -net [get_nets $chain_net] -location [list $x $y] \
      -buffer_name ${eco_prefix}buffer -net_name ${eco_prefix}chain]
    set chain_net [[[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm X] getNet]
    set chain_net [$chain_net getName]
    lappend touched $chain_net
    incr chained
  }
  puts [format "net %s: %.0f um, %d buffers" [$db_net getName] $length $count]
}

# drivers are sized, and any other new net buffered, for the slew and load
# limits; the release met both with this margin on the placement's estimate,
# so no other net is touched
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
place_new_cells
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts [format "placed %s %s at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($units)}] [expr {$y / double($units)}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        if {[$iterm getNet] ne "NULL"} {
          lappend touched [[$iterm getNet] getName]
        }
      }
    }
  }
}
set touched [lmap name [lsort -unique $touched] {
  set net [$block findNet $name]
  expr {$net eq "NULL" ? [continue] : $net}
}]

# nets whose pins changed are routed again
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
route_and_extract

# the router lays some new nets longer than their estimate; on the extracted
# wires the repair keeps no margin, as with one it would also take on two nets
# of the release that lie within 10% of the slew limit
for {set round 1} {$round <= $eco_limit_rounds && [limit_violations] > 0} {incr round} {
  puts "limit repair round $round: [limit_violations] slew and load violations on the extracted wires"
  clear_fill
  global_route -start_incremental
  repair_design
  place_new_cells
  global_route -end_incremental
  route_and_extract
}
puts "slew and load violations on the extracted wires: [limit_violations]"
check_antennas -report_file $layout/eco_antenna.rpt

# what the change added, fill and decap aside
set diodes 0
set added 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $start_status [$inst getName]] || $master in $physical} {
    continue
  }
  incr added
  incr diodes [expr {$master eq $diode_cell}]
  puts "added [$inst getName] $master"
}
set buffers [expr {$added - [llength $new_cells] - $diodes}]
puts "cells added: $added ([llength $new_cells] of the cone, $buffers of the repair, $diodes antenna diodes), swept: $removed"
puts "nets added: [dict size $new_nets], nets with changed pins: [llength $touched]"

# timing of the changed paths on the extracted wires
source flow/report_scenes.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators
dict for {net db_net} $new_nets {
  report_checks -path_delay min_max -through [get_nets [$db_net getName]] -format full_clock_expanded
}

write_db $layout/eco.odb
write_def $layout/eco.def
