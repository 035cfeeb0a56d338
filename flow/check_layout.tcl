source flow/settings/kit.tcl
source flow/settings/floorplan.tcl
source scripts/targets.tcl
set layout $::env(LAYOUT)
set design [expr {[info exists ::env(DB)] ? $::env(DB) : "$layout/final.odb"}]

# items of signoff/pending that may stay open, with their reasons
set pending [dict create]
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $file
}

set failures {}
set honoured {}
proc check {ok message reason {key ""}} {
  global failures honoured pending
  if {$ok} {
    puts "pass  $message"
  } elseif {$key ne "" && [dict exists $pending $key]} {
    puts "open  $message, listed as $key"
    lappend honoured $key
  } else {
    puts "FAIL  $message"
    lappend failures $reason
  }
}
proc first {items {lead ": "}} {
  expr {[llength $items] ? "$lead[join [lrange $items 0 2] {, }]" : ""}
}
proc finish {} {
  global failures honoured pending
  foreach key [lsort -unique $honoured] {
    puts "honoured $key: [dict get $pending $key]"
  }
  if {[llength $failures]} {
    puts "layout check: FAIL, [join $failures {, }]"
    exit 1
  }
  puts "layout check: PASS"
}

if {![file exists $design]} {
  puts "FAIL  no routed database $design"
  lappend failures "no routed database"
  finish
}

# the slow library first, as it sets the units
foreach lib [concat [lindex $slow_libs 0] $fast_libs] {
  read_liberty $lib
}
read_db $design
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints of the three modes; their log is kept, as a pattern that matches
# nothing only warns
set ::clock_tree_built 1
tee -variable sdc_log {source flow/scenes.tcl}
set unmatched {}
set sdc_errors {}
foreach line [split $sdc_log "\n"] {
  if {[regexp {^\[?(ERROR|Error)} $line]} {
    lappend sdc_errors $line
  } elseif {[regexp {^\[?(WARNING|Warning)} $line]
            && [regexp -nocase {not found|no match|matches nothing|matched nothing|no objects} $line]} {
    lappend unmatched $line
  }
}
check [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] constraints that match nothing[first [lrange $unmatched 0 0]]" \
  "[llength $unmatched] unmatched constraints"
check [expr {[llength $sdc_errors] == 0}] \
  "[llength $sdc_errors] errors reading the constraints[first [lrange $sdc_errors 0 0]]" \
  "constraint errors"

# constraint gaps in each mode; every line that check_setup prints is a
# finding, but an asynchronous input bounded only by set_max_delay has no
# input delay by design, and its synchronizer stage shows as unconstrained
# although the bound times it, and a clock port that is no clock in a mode
# has nothing to time there
set clock_ports {core_clk ring_clk}
foreach mode [dict keys $mode_sdcs] {
  set_mode $mode
  tee -quiet -variable setup_log {check_setup -verbose}
  set findings {}
  set accepted {}
  set heading ""
  foreach line [lsearch -all -inline -regexp [split $setup_log "\n"] {\S}] {
    if {[regexp {^\s*\[?(Warning|WARNING)[^:]*:?\s*(.*)$} $line -> -> text]} {
      set heading [string trimright $text .]
      continue
    }
    set item [string trim $line]
    set bounded [llength [find_timing_paths -path_delay max -group_path_count 1 \
      {*}[expr {[string match *set_input_delay* $heading] ? [list -from [get_ports $item]] : [list -to [get_pins $item]]}]]]
    if {[string match *set_input_delay* $heading] && $item in $clock_ports
        && [llength [get_clocks -quiet $item]] == 0} {
      lappend accepted "$item (clock port, no clock in $mode)"
    } elseif {[regexp {set_input_delay|unconstrained endpoint} $heading] && $bounded} {
      lappend accepted "$item (bounded by set_max_delay)"
    } else {
      lappend findings "$heading: $item"
    }
  }
  foreach item $accepted {
    puts "  $mode: accepted $item"
  }
  foreach item $findings {
    puts "  $mode: $item"
  }
  set ideal [lmap clock [all_clocks] {
    expr {[$clock is_virtual] || [$clock is_propagated] ? [continue] : [get_name $clock]}
  }]
  check [expr {[llength $ideal] == 0}] "$mode: [llength $ideal] ideal clocks behind the tree[first $ideal]" \
    "ideal clocks in $mode"
  check [expr {[llength $findings] == 0}] \
    "check_setup $mode: [llength $findings] findings, [llength $accepted] accepted[first $findings]" \
    "check_setup findings in $mode"
}

# cell placement
set placement_log {}
set placement_error [catch {tee -variable placement_log {check_placement -verbose}} message]
set placement_faults [lmap line [lsearch -all -inline -regexp [split $placement_log "\n"] {^\[(WARNING|ERROR)}] {
  regsub {\.$} [regsub {^\[[^]]*\]\s*} $line {}] {}
}]
if {$placement_error && [llength $placement_faults] == 0} {
  lappend placement_faults $message
}
check [expr {!$placement_error && [llength $placement_faults] == 0}] \
  "check_placement, [llength $placement_faults] faults[first $placement_faults]" "illegal placement"

# srams fixed inside the core, on the site columns and the manufacturing grid, apart
set core [$block getCoreArea]
set site_width [[[[ord::get_db] findMaster $tap_master] getSite] getWidth]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set names [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set srams [lmap name $names {$block findInst $name}]
set loose {}
set outside {}
set off_grid {}
set overlaps {}
foreach sram $srams {
  set name [$sram getName]
  set box [$sram getBBox]
  if {[$sram getPlacementStatus] ni {FIXED LOCKED}} {
    lappend loose "$name ([$sram getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside $name
  }
  lassign [$sram getLocation] x y
  if {($x - [$core xMin]) % $site_width || $x % $grid || $y % $grid} {
    lappend off_grid [format "%s (%.3f, %.3f)" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  foreach other [lrange $srams [expr {[lsearch -exact $srams $sram] + 1}] end] {
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend overlaps "$name and [$other getName]"
    }
  }
}
check [expr {[llength $srams] == 2 * $stack_rows}] "[llength $srams] srams, [expr {2 * $stack_rows}] planned" \
  "[llength $srams] srams"
check [expr {[llength $loose] == 0}] \
  "[llength $loose] srams not fixed[first $loose]" "sram not fixed"
check [expr {[llength $outside] == 0}] \
  "[llength $outside] srams outside the core[first $outside]" "sram outside the core"
check [expr {[llength $off_grid] == 0}] \
  "[llength $off_grid] srams off the placement grid[first $off_grid]" \
  "sram off the placement grid"
check [expr {[llength $overlaps] == 0}] \
  "[llength $overlaps] sram overlaps[first $overlaps]" "sram overlap"

# supply pins on VPWR and VGND, and the two nets laid as special wiring
set supply_pins 0
set unsupplied {}
set required {VPWR POWER VGND GROUND VPB POWER VNB GROUND vccd1 POWER vssd1 GROUND}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} {
      if {[dict exists $required [$mterm getName]]} {
        lappend unsupplied "[$inst getName]/[$mterm getName] (not a supply pin in its view)"
      }
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VPWR" : "VGND"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend unsupplied "[$inst getName]/[$mterm getName] ([expr {$net eq "NULL" ? "open" : [$net getName]}])"
    }
  }
}
check [expr {[llength $unsupplied] == 0}] \
  "[llength $unsupplied] of $supply_pins supply pins off VPWR and VGND[first $unsupplied]" \
  "[llength $unsupplied] supply pins off their net"
foreach {net_name type} {VPWR POWER VGND GROUND} {
  set net [$block findNet $net_name]
  set shapes 0
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      incr shapes [llength [$swire getWires]]
    }
  }
  check [expr {$net ne "NULL" && [$net isSpecial] && [$net getSigType] eq $type && $shapes > 0}] \
    "$net_name special wiring, $shapes shapes" "$net_name without special wiring"
}

# signal nets of two or more pins without wires
set routed_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed_nets
  }
}
check [expr {[llength $unrouted] == 0}] \
  "[llength $unrouted] of [expr {$routed_nets + [llength $unrouted]}] signal nets unrouted[first $unrouted]" \
  "[llength $unrouted] unrouted nets"

# signal wires, clock nets included, on the target routing layers only; a
# path may start on a cell pin below the lowest layer and leave it by a via,
# but no segment, patch or via may lie outside the layers
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer [lindex $routing_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $routing_layers 1]] getRoutingLevel]
set layer_use [dict create]
set off_layer {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  set outside 0
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set previous ""
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $point ne $previous} {
        set level [$layer getRoutingLevel]
        dict incr layer_use [$layer getName]
        if {$level < $lowest || $level > $highest} {
          set outside 1
        }
      }
      set previous $point
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      set level [$layer getRoutingLevel]
      if {$level < $lowest || $level > $highest} {
        set outside 1
      }
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [$via getBottomLayer]
      set top [$via getTopLayer]
      if {[$top getRoutingLevel] > $highest} {
        set outside 1
      }
      set layer [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
    }
  }
  if {$outside} {
    lappend off_layer [$net getName]
  }
}
puts "info  wire segments by layer: [join [lmap {name count} $layer_use {list $name $count}] {, }]"
check [expr {[llength $off_layer] == 0}] \
  "[llength $off_layer] signal nets with wires outside [join $routing_layers " to "][first $off_layer]" \
  "[llength $off_layer] nets off the routing layers"

# violations in the router's reports; a line of no known form fails the report
proc drc_count {path} {
  if {![file exists $path]} {
    return -code error "missing"
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set violations 0
  set boxes 0
  set number {\s*-?\d+(\.\d+)?\s*}
  foreach line $lines {
    if {[regexp {^\s*violation type: \S} $line]} {
      incr violations
    } elseif {[regexp "^\\s*bbox = \\($number,$number\\) - \\($number,$number\\) on Layer \\S+\\s*\$" $line]} {
      incr boxes
    } elseif {![regexp {^\s*(srcs|comment):} $line] && [string trim $line] ne ""} {
      return -code error "line of no known form: [string range $line 0 80]"
    }
  }
  if {$boxes != $violations} {
    return -code error "$violations violations with $boxes boxes"
  }
  return $violations
}
set drc_reports [expr {[info exists ::env(DRC_REPORTS)] ? $::env(DRC_REPORTS) : {route_drc.rpt final_drc.rpt}}]
foreach report [lmap name $drc_reports {file join $layout $name}] {
  if {[catch {drc_count $report} count]} {
    check 0 "drc report [file tail $report] unreadable: $count" "[file tail $report] unreadable"
  } else {
    check [expr {$count == 0}] "$count violations in [file tail $report]" \
      "$count drc violations in [file tail $report]" route_drc
  }
}

# slack per scene on the extracted wires
set spef_logs {}
foreach scene [get_scenes] {
  set corner [lindex [split [get_name $scene] _] end]
  set spef $layout/final_[dict get $corner_extremes $corner].spef
  if {![file exists $spef]} {
    check 0 "no parasitics $spef for [get_name $scene]" "no parasitics"
    finish
  }
  tee -variable spef_log [list read_spef -corner [get_name $scene] $spef]
  append spef_logs $spef_log
}
set spef_warnings [lsearch -all -inline -regexp [split $spef_logs "\n"] {^\[?(WARNING|Warning|ERROR|Error)}]
check [expr {[llength $spef_warnings] == 0}] \
  "[llength $spef_warnings] warnings reading the parasitics[first [lrange $spef_warnings 0 0]]" \
  "parasitics that do not match the database"

# the minor revision, one tie cell a bit, each bit's loads on the pin that the
# sources give and none on the other, so that a metal-only change can rewire it
set file [open rtl/sl_pkg.sv]
set package [read $file]
close $file
if {![regexp {REVISION_MINOR = 8'h([0-9A-Fa-f]{2});} $package -> minor]} {
  set minor ""
}
if {$minor eq ""} {
  check 0 "minor revision in rtl/sl_pkg.sv: not found" "no minor revision in the sources"
} else {
  check 1 "minor revision in rtl/sl_pkg.sv: 0x$minor" ""
}
set revision 0
set faults {}
for {set bit 0} {$bit < 8} {incr bit} {
  set tie [$block findInst "u_revision.g_bit\\\[$bit\\\].u_tie"]
  if {$tie eq "NULL" || [[$tie getMaster] getName] ne $tie_cell} {
    lappend faults "bit $bit has no $tie_cell"
    continue
  }
  set loaded {}
  foreach pin {HI LO} {
    set net [[$tie findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend loaded $pin
    }
  }
  if {$loaded eq "HI"} {
    set revision [expr {$revision | (1 << $bit)}]
  } elseif {$loaded ne "LO"} {
    lappend faults "bit $bit loads [expr {[llength $loaded] ? [join $loaded { and }] : {no pin}}]"
  }
}
check [expr {[llength $faults] == 0}] "8 revision tie cells, each with the loads on one pin[first $faults]" \
  "revision tie cells not one a bit"
if {$minor ne ""} {
  check [expr {$revision == "0x$minor"}] [format "revision tie cells give 0x%02X, the sources 0x%s" $revision $minor] \
    "revision tie cells differ from the sources"
}

# each revision tie reaches, through combinational cells alone, the D pin of its
# own bit of the config read data register and no other register, macro or port
set strays {}
for {set bit 0} {$bit < 8} {incr bit} {
  set tie [$block findInst "u_revision.g_bit\\\[$bit\\\].u_tie"]
  if {$tie eq "NULL"} {
    continue
  }
  set target "u_config.core_read_data\[$bit\]"
  set reached 0
  set visited [dict create]
  set nets {}
  foreach pin {HI LO} {
    set net [[$tie findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend strays "bit $bit to port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [dict exists $visited $inst]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        set name [string map {\\ {}} [$inst getName]]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "D" && [string first $target $name] == 0
            && [string index $name [string length $target]] in {"" "$"}} {
          set reached 1
        } else {
          lappend strays "bit $bit to [$inst getName]/$pin"
        }
        continue
      }
      dict set visited $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  if {!$reached} {
    lappend strays "bit $bit misses $target/D"
  }
}
check [expr {[llength $strays] == 0}] \
  "[llength $strays] revision tie endpoints other than the id bits of u_config.core_read_data[first $strays]" \
  "revision tie cells drive more than the id read path"

# a driver whose output is left open needs no parasitics
tee -quiet -variable annotation_log {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation_log "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} {
    continue
  }
  if {[catch {get_nets -quiet -of_objects [get_pins $pin]} net]} {
    lappend bare $pin
  } elseif {$net ni {{} NULL}
            && ([llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]])} {
    lappend bare $pin
  }
}
check [expr {[llength $bare] == 0}] \
  "[llength $bare] drivers of connected nets without parasitics[first $bare]" \
  "[llength $bare] nets without parasitics"

foreach scene [get_scenes] {
  set name [get_name $scene]
  lassign [split $name _] mode corner
  set setup [worst_slack -max -scene $name]
  set hold [worst_slack -min -scene $name]
  foreach side {setup hold} slack [list $setup $hold] {
    if {abs($slack) > 1e6} {
      check 0 "$side $name: no timed path" "no $side paths in $name"
    } else {
      check [expr {$slack >= 0}] [format "%s %s: worst slack %.3f ns" $side $name $slack] \
        [format "%s slack %.3f ns in %s" $side $slack $name] $side/$mode/$corner
    }
  }
}

finish
