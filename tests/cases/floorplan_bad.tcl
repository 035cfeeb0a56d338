source flow/settings/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# one sram turned on its side, another off the routing grid
set names [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set srams [lmap name $names {$block findInst $name}]
set turned [lindex $srams 0]
$turned setPlacementStatus PLACED
$turned setOrient R90
set shifted [lindex $srams 1]
lassign [$shifted getLocation] x y
$shifted setPlacementStatus PLACED
$shifted setLocation $x [expr {$y + 2 * $dbu}]

# an input register of the hit map dropped between the sram columns
set register [lindex [lmap inst [$block getInsts] {
  expr {[string match u_hit_capture.* [$inst getName]] ? $inst : [continue]}}] 0]
set gap_x [tcl::mathfunc::min {*}[lmap sram $srams {[$sram getBBox] xMax}]]
$register setLocation [expr {$gap_x + 20 * $dbu}] [expr {[$die yMax] / 2}]

# scan enable moved to the east edge
place_pin -pin_name scan_en -layer met3 -location [list [expr {double([$die xMax]) / $dbu - 0.5}] 100.3] -pin_size {1.0 0.3}

write_def $::env(BAD_DEF)
