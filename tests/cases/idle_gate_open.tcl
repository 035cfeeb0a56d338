source flow/settings/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design sector_logic
set block [ord::get_db_block]

# the root clock gate and the gates of the edge 2 banks held open, so those
# banks reload their unchanged values while the block idles
set gates {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name eq "u_core_gate.u_cell" || [string match {u_coincidence.g_*_held\[*\].u_gate.u_cell} $name]} {
    lappend gates $inst
  }
}
if {[llength $gates] < 2} {
  error "idle_gate_open: the root and bank clock gates are not in the netlist"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] idle_gate_tie]
set high [odb::dbNet_create $block idle_gate_high]
[$tie findITerm HI] connect $high
foreach gate $gates {
  set enable [$gate findITerm GATE]
  $enable disconnect
  $enable connect $high
}
puts "idle_gate_open: [llength $gates] clock gates held open"

write_verilog $::env(BAD_NETLIST)
