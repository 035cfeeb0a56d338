read_db $::env(DB)
set block [ord::get_db_block]

# the wires of one routed signal net taken away
set names [lsort [lmap net [$block getNets] {
  expr {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 ? [$net getName] : [continue]}}]]
set net [$block findNet [lindex $names 0]]
odb::dbWire_destroy [$net getWire]
puts "layout_bad: wires of [$net getName] removed"

# a second routed net given a wire on met5, above the signal layers
set net [$block findNet [lindex $names 1]]
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[[ord::get_db] getTech] findLayer met5] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20000}] $y
$encoder end
puts "layout_bad: [$net getName] given a wire on met5"

# a register of the hit map with its VGND pin left open
set registers [lsort [lmap inst [$block getInsts] {
  expr {[string match u_hit_capture.* [$inst getName]] && [$inst findITerm VGND] ne "NULL" ? [$inst getName] : [continue]}}]]
set register [$block findInst [lindex $registers 0]]
[$register findITerm VGND] disconnect
puts "layout_bad: [$register getName]/VGND disconnected"

# an sram moved 1 nm east, off the site columns and the manufacturing grid
set srams [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set sram [$block findInst [lindex $srams 0]]
set status [$sram getPlacementStatus]
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setLocation [expr {$x + 1}] $y
$sram setPlacementStatus $status
puts "layout_bad: [$sram getName] moved to [$sram getLocation]"

# the load of revision bit 0 moved from the LO to the HI pin of its tie cell,
# as a metal revision would, without the sources
set tie [$block findInst {u_revision.g_bit\[0\].u_tie}]
set low [[$tie findITerm LO] getNet]
set high [[$tie findITerm HI] getNet]
foreach iterm [$low getITerms] {
  if {[$iterm getInst] ne $tie} {
    $iterm disconnect
    $iterm connect $high
  }
}
puts "layout_bad: revision bit 0 moved from [$low getName] to [$high getName]"

# the D pin of the last hit map register moved onto the used pin of revision
# bit 1, so that the tie drives a cell beside the read multiplexer
set tie [$block findInst {u_revision.g_bit\[1\].u_tie}]
set used [lindex [lmap pin {HI LO} {
  set net [[$tie findITerm $pin] getNet]
  expr {$net ne "NULL" && [llength [$net getITerms]] > 1 ? $net : [continue]}}] 0]
set captures [lsort [lmap inst [$block getInsts] {
  expr {[string match u_hit_capture.* [$inst getName]] && [$inst findITerm D] ne "NULL" ? [$inst getName] : [continue]}}]]
set capture [$block findInst [lindex $captures end]]
set data [$capture findITerm D]
$data disconnect
$data connect $used
puts "layout_bad: [$capture getName]/D moved to [$used getName], the used net of revision bit 1"

write_db $::env(BAD_DB)
