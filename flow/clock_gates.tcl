# every clock gate and the clock mux keep the cells of their wrappers, and a
# gate stands where its clock is used, so that the tree below it is short and the tree above it balances
# the gates against each other
set block [ord::get_db_block]
set halo [expr {round($sram_halo * [$block getDbUnitsPerMicron])}]
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_master} {
    lappend gates $inst
  }
}

# a memory gate drives clk0 on the west edge of its sram and clk1 on the top or
# bottom edge, so it goes halfway along the wire between them, on that edge
set memory_gates 0
set bank_gates 0
foreach gate $gates {
  set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  set sram [[lindex $loads 0] getInst]
  if {[[$sram getMaster] isBlock]} {
    set outline [$sram getBBox]
    lassign [pin_centre [$sram findITerm clk0]] x0 y0
    lassign [pin_centre [$sram findITerm clk1]] x1 y1
    set along [expr {(abs($y1 - $y0) + abs($x1 - $x0)) / 2 - abs($y1 - $y0)}]
    set x [expr {[$outline xMin] + max(0, $along)}]
    if {$y1 > ([$outline yMin] + [$outline yMax]) / 2} {
      set y [expr {[$outline yMax] + $halo}]
    } else {
      set y [expr {[$outline yMin] - $halo - [[$gate getMaster] getHeight]}]
    }
    $gate setLocation $x $y
    incr memory_gates
    continue
  }

  # a bank gate goes to the middle of its registers
  if {[$gate getName] ne $root_gate} {
    set xs [lmap iterm $loads {lindex [pin_centre $iterm] 0}]
    set ys [lmap iterm $loads {lindex [pin_centre $iterm] 1}]
    $gate setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    incr bank_gates
  }
}

# the gated branch spans the west band and the memory side, and the channel
# mouths at the band are full of memory buses, so its root stands where the
# column channel crosses the middle channel: the row channels take their clock
# from there, and the band through the one mouth of the middle channel
set columns [lsort -unique -integer [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMin] : [continue]}
}]]
set sram_width [[[ord::get_db] findMaster $sram_master] getWidth]
set root [$block findInst $root_gate]
set core [$block getCoreArea]
$root setLocation [expr {([lindex $columns 0] + $sram_width + [lindex $columns 1]) / 2}] \
  [expr {([$core yMin] + [$core yMax]) / 2}]
puts "clock gates placed: $bank_gates at their banks, $memory_gates at their srams, and the root"

foreach gate [concat $gates [$block findInst $clock_mux]] {
  $gate setPlacementStatus PLACED
  $gate setDoNotTouch 1
}
