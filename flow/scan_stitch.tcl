set block [ord::get_db_block]
lassign $scan_chain_ports scan_in_port scan_out_port
set chains 0
while {[$block findBTerm "$scan_in_port\[$chains\]"] ne "NULL"} {
  incr chains
}

# every chain runs south in one column of flops and back north in the next,
# so that both its ends lie near the scan pins on the north edge
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set columns [expr {2 * $chains}]
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set down [lrange $flops [expr {2 * $chain * $count / $columns}] [expr {(2 * $chain + 1) * $count / $columns - 1}]]
  set up [lrange $flops [expr {(2 * $chain + 1) * $count / $columns}] [expr {(2 * $chain + 2) * $count / $columns - 1}]]
  set order [concat [lsort -integer -decreasing -index 2 $down] [lsort -integer -index 2 $up]]
  set order [lmap flop $order {lindex $flop 0}]

  # a chain never ends on the first stage of a synchronizer
  if {[string match $sync_first_stage [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  set previous [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  foreach flop $order {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  # the scan output's tie-off makes way for a buffer from the last flop
  set port_net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set loaded 0
      foreach output [$driver getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set loaded 1
        }
      }
      if {!$loaded} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] ${scan_out_port}_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $order] flops"
}

# tie cells left with no load
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_cell} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"
        && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set loaded 1
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $inst
  }
}
