source flow/settings/kit.tcl
source flow/settings/place.tcl
source scripts/targets.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set design $::env(DESIGN)
if {[string match *.def $design]} {
  read_def $design
} else {
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_verilog $design
  link_design sector_logic
}

set block [ord::get_db_block]
lassign $scan_chain_ports scan_in_port scan_out_port
set errors {}
proc error_line {message} {
  global errors
  puts "error: $message"
  lappend errors $message
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# the stages that a scan net reaches through buffers and inverters, with the
# inversion on the way, and the scan outputs that it reaches
proc scan_loads {net invert} {
  global scan_out_port
  set loads {}

  # antenna repair hangs load gates with an open output on long nets
  if {$net eq "NULL"} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
      lappend loads [list port $bterm $invert]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [regexp {__s\w*df} $master]} {
      lappend loads [list flop $inst $invert]
    } elseif {$pin eq "D" && [regexp {__dlx[bt][np]_} $master]} {
      lappend loads [list latch $inst $invert]
    } elseif {$pin eq "A" && [regexp {__(buf|clkbuf|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$} $master]} {
      lappend loads {*}[scan_loads [[$inst findITerm X] getNet] $invert]
    } elseif {$pin eq "A" && [regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] [expr {!$invert}]]
    }
  }
  return $loads
}

# chains
set chains 0
while {[$block findBTerm "$scan_in_port\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains != $scan_chain_count} {
  error_line "$chains $scan_in_port ports, target $scan_chain_count chains"
}

set lengths {}
set plusargs {}
array set chain_of {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set outputs [list [[$block findBTerm "$scan_in_port\[$chain\]"] getNet] 0]
  set flops 0
  set latches 0
  set last ""
  set ended 0
  while {!$ended} {
    set loads {}
    foreach {net invert} $outputs {
      if {$net ne "NULL"} {
        lappend loads {*}[scan_loads $net $invert]
      }
    }
    set stages [lsearch -all -inline -not -index 0 $loads port]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $stages] > 1 || ([llength $stages] == 1 && [llength $ports] > 0)} {
      set names [lmap stage $loads {plain_name [lindex $stage 1]}]
      error_line "chain $chain forks after [expr {$last eq {} ? $scan_in_port : $last}] into [join $names {, }]"
      break
    }
    if {[llength $stages] == 1} {
      lassign [lindex $stages 0] kind inst invert
      set name [plain_name $inst]
      if {[info exists chain_of($name)]} {
        error_line "chain $chain meets $name a second time"
        break
      }
      set chain_of($name) [list $chain $flops]
      if {$kind eq "flop"} {
        incr flops
        set last $name
      } else {
        incr latches
      }
      set outputs {}
      foreach {pin flip} {Q 0 Q_N 1} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
          lappend outputs [$iterm getNet] [expr {$invert ^ $flip}]
        }
      }
      continue
    }
    set expected "$scan_out_port\[$chain\]"
    if {[llength $ports] == 1 && [[lindex $ports 0 1] getName] eq $expected} {
      set ended 1
      set inverted [lindex $ports 0 2]
    } elseif {[llength $ports] == 0} {
      error_line "chain $chain stops at [expr {$last eq {} ? $scan_in_port : $last}] without reaching $expected"
      break
    } else {
      set names [lmap port $ports {[lindex $port 1] getName}]
      error_line "chain $chain reaches [join $names {, }] in place of $expected"
      break
    }
  }
  if {!$ended} {
    continue
  }
  puts [format "chain %2d  %5d flops  %d lockup latches  inverted %d  ends on %s" \
    $chain $flops $latches $inverted $last]
  lappend lengths $flops
  lappend plusargs "+chain_length_$chain=$flops" "+chain_inverted_$chain=$inverted"
  if {[string match {*sync*.u_first} $last]} {
    error_line "chain $chain ends on the first stage of a synchronizer, $last"
  }
}

# every flop on a chain
set flop_count 0
set missing {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  if {![info exists chain_of([plain_name $inst])]} {
    lappend missing [plain_name $inst]
  }
}
if {[llength $missing] > 0} {
  error_line "[llength $missing] flops on no chain, such as [join [lrange $missing 0 4] {, }]"
}

# the reset synchronizers shift as plain data in the test modes
set reset_flops 0
foreach name [lsort [array names chain_of *reset_sync*]] {
  lassign $chain_of($name) chain position
  puts "reset synchronizer $name: chain $chain, position [expr {$position + 1}]"
  incr reset_flops
}
if {$reset_flops == 0} {
  error_line "no reset synchronizer flop on a chain"
}

puts "FIGURE scan_chains [llength $lengths]"
if {[llength $lengths] != $scan_chain_count} {
  error_line "[llength $lengths] chains traced whole, target $scan_chain_count"
}
puts "FIGURE scan_flops $flop_count"
if {[llength $lengths] == $chains && $chains > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
  puts "FIGURE scan_chain_longest $longest"
  puts "FIGURE scan_chain_shortest $shortest"
  puts [format "FIGURE scan_chain_spread_pct %.2f" $spread]
  if {$spread > $scan_chain_spread_pct} {
    error_line [format "the longest chain is %.2f%% longer than the shortest, against %.0f%%" $spread $scan_chain_spread_pct]
  }
  lappend plusargs "+chains=$chains" "+longest=$longest"
}

if {[info exists ::env(PLUSARGS)]} {
  set file [open $::env(PLUSARGS) w]
  puts $file [join $plusargs \n]
  close $file
}
if {[info exists ::env(NETLIST)]} {
  write_verilog $::env(NETLIST)
}

if {[llength $errors] > 0} {
  puts "scan chains: FAIL, [llength $errors] errors"
  exit 1
}
puts "scan chains: PASS"
