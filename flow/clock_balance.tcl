# the tree builder balances on its own wire estimate, which misreads the
# routed tree, so the leaves of the tree are balanced again on the extracted
# wires: a leaf is the buffer or clock gate that drives register or memory
# clock pins, and an early leaf gets a chain of delay cells at its input
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc delay_buffer {name master input_net location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  lassign $location x y
  $buffer setLocation [expr {max(0, $x - [[$buffer getMaster] getWidth] / 2)}] $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $net
}

# the input pin of the leaf that drives a clock pin
proc leaf_of {iterm} {
  global clock_gate_master
  set driver [driver_of [$iterm getNet]]
  if {$driver eq ""} {
    return ""
  }
  if {[[$driver getMaster] getName] eq $clock_gate_master} {
    return [$driver findITerm CLK]
  }
  set input [$driver findITerm A]
  return [expr {$input eq "NULL" ? "" : $input}]
}

proc leaf_arrivals {} {
  set sums {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set leaf [leaf_of [sta::sta_to_db_pin $pin]]
    if {$leaf eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[dict exists $sums $leaf]} {
      lassign [dict get $sums $leaf] sum count
      dict set sums $leaf [list [expr {$sum + $arrival}] [incr count]]
    } else {
      dict set sums $leaf [list $arrival 1]
    }
  }
  return [dict map {leaf entry} $sums {
    lassign $entry sum count
    expr {$sum / $count}
  }]
}

# the cell at the end of a chain drives the leaf's input, whose capacitance
# sets its size; an inverter of the tree takes up to 38 fF, which clkbuf_1
# drives 0.5 ns slower than clkbuf_8
proc chain_end_cell {leaf} {
  global chain_end_cells
  set inst [$leaf getInst]
  set port [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$leaf getMTerm] getName]] 0]
  set capacitance [get_property $port capacitance]
  foreach {most master} $chain_end_cells {
    if {$capacitance <= $most} {
      return $master
    }
  }
  return $master
}

# the chain cells above a leaf, from the leaf up
proc chain_of {leaf} {
  set chain {}
  set net [$leaf getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clock_balance_* [$driver getName]]} {
      return $chain
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
}

# the chain cell that drives a leaf, if any
proc chain_cell_at {leaf} {
  set driver [driver_of [$leaf getNet]]
  if {$driver ne "" && [string match clock_balance_* [$driver getName]]} {
    return $driver
  }
  return ""
}

# delay of the chain cells already in the tree, from their arrivals
proc chain_delay {} {
  global delay_cell delay_estimate
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $delay_cell || ![string match clock_balance_* [$inst getName]]} {
      continue
    }
    set name [$inst getName]
    set input [get_property [get_pins $name/A] arrival_max_rise]
    set output [get_property [get_pins $name/X] arrival_max_rise]
    if {[string is double -strict $input] && [string is double -strict $output]} {
      set total [expr {$total + $output - $input}]
      incr count
    }
  }
  return [expr {$count > 0 ? $total / $count : $delay_estimate}]
}

# cells that a leaf needs to come inside the balance spread below the
# target, negative where its chain has made it later than the target
proc needed_cells {mean delay} {
  global balance_spread balance_tolerance
  set deficit [expr {$::balance_target - $mean}]
  if {$deficit > $balance_spread + $balance_tolerance} {
    return [expr {int(ceil(($deficit - $balance_spread) / $delay))}]
  }
  if {$deficit < -$balance_tolerance} {
    return [expr {-int(ceil((-$deficit - $balance_tolerance) / $delay))}]
  }
  return 0
}

proc off_leaves {} {
  set means [leaf_arrivals]
  if {![info exists ::balance_target]} {
    set ::balance_target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set delay [chain_delay]
  set off 0
  dict for {leaf mean} $means {
    set count [needed_cells $mean $delay]
    if {$count > 0 || ($count < 0 && [chain_cell_at $leaf] ne "")} {
      incr off
    }
  }
  return $off
}

# one round against the target of the first: an early leaf's chain grows, and
# a leaf that its chain has made late loses cells
proc balance_leaves {prefix {change 1}} {
  global delay_cell
  set ::movable_around {}
  set means [leaf_arrivals]
  if {![info exists ::balance_target]} {
    set ::balance_target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set delay [chain_delay]
  set added 0
  set removed 0
  set index 0
  dict for {leaf mean} $means {
    set count [needed_cells $mean $delay]
    if {!$change || $count == 0} {
      continue
    }
    set inst [$leaf getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$count < 0} {
      # the top of the chain goes first, so that its strong end stays
      for {set chain [chain_of $leaf]} {[llength $chain] > 0 && $count < 0} {set chain [chain_of $leaf]} {
        set cell [lindex $chain end]
        set input_net [[$cell findITerm A] getNet]
        set output_net [[$cell findITerm X] getNet]
        foreach load [$output_net getITerms] {
          if {[$load isInputSignal]} {
            set load_inst [$load getInst]
            set load_held [$load_inst isDoNotTouch]
            $load_inst setDoNotTouch 0
            $load disconnect
            $load connect $input_net
            $load_inst setDoNotTouch $load_held
          }
        }
        $cell setDoNotTouch 0
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output_net
        incr removed
        incr count
      }
    } else {
      set box [$leaf getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
      lappend ::movable_around $location
      set chain [chain_of $leaf]
      if {[llength $chain] > 0} {
        set net [[[lindex $chain end] findITerm A] getNet]
        set top [lindex $chain end]
        set top_input [$top findITerm A]
        $top setDoNotTouch 0
        $top_input disconnect
        for {set cell 0} {$cell < $count} {incr cell} {
          set net [delay_buffer ${prefix}_$index $delay_cell $net $location]
          incr index
          incr added
        }
        $top_input connect $net
        $top setDoNotTouch 1
      } else {
        set net [$leaf getNet]
        for {set cell 1} {$cell < $count} {incr cell} {
          set net [delay_buffer ${prefix}_$index $delay_cell $net $location]
          incr index
          incr added
        }
        set net [delay_buffer ${prefix}_$index [chain_end_cell $leaf] $net $location]
        incr index
        incr added
        $leaf disconnect
        $leaf connect $net
      }
    }
    $inst setDoNotTouch $held
  }
  set values [dict values $means]
  puts [format "clock balance %s: %d leaves, means %.3f to %.3f ns against %.3f, cell delay %.3f ns, %d cells added, %d removed" \
    $prefix [dict size $means] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $::balance_target \
    $delay $added $removed]
  return [expr {$added + $removed}]
}

# the clock gate above a clock net, past the tree's cells
proc gate_above {net} {
  global clock_gate_master
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] getName] eq $clock_gate_master} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

proc end_cell_for {loads} {
  global chain_end_cells
  set capacitance 0.0
  foreach load $loads {
    set port [lindex [get_lib_pins */[[[$load getInst] getMaster] getName]/[[$load getMTerm] getName]] 0]
    set capacitance [expr {$capacitance + [get_property $port capacitance]}]
  }
  foreach {most master} $chain_end_cells {
    if {$capacitance <= $most} {
      return $master
    }
  }
  return $master
}

# the spread on the extracted wires lies mostly between the gates, not inside
# their trees, so a gate whose leaves are all early gets a chain at its output
# first, short of the target by up to one cell, and the leaves take the rest;
# there it switches only while the gate is open, and once for the whole tree
proc balance_gates {prefix} {
  global delay_cell delay_estimate root_gate
  set ::movable_around {}
  set means [leaf_arrivals]
  if {![info exists ::balance_target]} {
    set ::balance_target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set latest {}
  dict for {leaf mean} $means {
    set gate [gate_above [$leaf getNet]]
    if {$gate eq "" || [$gate getName] eq $root_gate} {
      continue
    }
    if {![dict exists $latest $gate] || $mean > [dict get $latest $gate]} {
      dict set latest $gate $mean
    }
  }
  set added 0
  set gates 0
  set index 0
  dict for {gate late} $latest {
    set count [expr {int(floor(($::balance_target - $late) / $delay_estimate))}]
    if {$count <= 0} {
      continue
    }
    set output [lindex [lmap iterm [$gate getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set gate_net [$output getNet]
    set loads [lmap iterm [$gate_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set box [$gate getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
    lappend ::movable_around $location
    set net $gate_net
    for {set cell 1} {$cell < $count} {incr cell} {
      set net [delay_buffer ${prefix}_$index $delay_cell $net $location]
      incr index
      incr added
    }
    set net [delay_buffer ${prefix}_$index [end_cell_for $loads] $net $location]
    incr index
    incr added
    foreach load $loads {
      set inst [$load getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $load disconnect
      $load connect $net
      $inst setDoNotTouch $held
    }
    incr gates
  }
  set values [dict values $means]
  puts [format "clock balance %s: %d gates, leaf means %.3f to %.3f ns against %.3f, %d cells added below %d gates" \
    $prefix [dict size $latest] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $::balance_target \
    $added $gates]
  return $added
}
