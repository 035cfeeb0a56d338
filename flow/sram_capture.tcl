# every read word is captured at the sram's data pins, so its register sits just
# outside the pin's edge and stays there through global placement
set block [ord::get_db_block]
set halo [expr {round($sram_halo * [$block getDbUnitsPerMicron])}]
set capture_registers {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set outline [$sram getBBox]
  foreach data [$sram getITerms] {
    if {![$data isOutputSignal] || [$data getNet] eq "NULL"} {
      continue
    }
    set pin [$data getBBox]
    foreach load [[$data getNet] getITerms] {
      set register [$load getInst]
      if {![$load isInputSignal] || [$register findITerm SCD] eq "NULL"} {
        continue
      }
      set master [$register getMaster]
      set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
      if {[$pin yMin] > ([$outline yMin] + [$outline yMax]) / 2} {
        set y [expr {[$outline yMax] + $halo}]
      } else {
        set y [expr {[$outline yMin] - $halo - [$master getHeight]}]
      }
      $register setLocation $x $y
      $register setPlacementStatus FIRM
      lappend capture_registers $register
    }
  }
}
puts "capture registers at sram pins: [llength $capture_registers]"
