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

# the register behind one output port, cand_first[0] unless PORT names
# another, through any output buffers and inverters
set port [expr {[info exists ::env(PORT)] ? $::env(PORT) : {cand_first[0]}}]
set bterm [$block findBTerm $port]
if {$bterm eq "NULL"} {
  error "xprop_reset_tie: no port $port"
}
set net [$bterm getNet]
while {1} {
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver eq ""} {
    error "xprop_reset_tie: nothing drives [$net getName]"
  }
  set register [$driver getInst]
  if {[$register findITerm RESET_B] ne "NULL"} {
    break
  }
  set net [[$register findITerm A] getNet]
}

# its reset held inactive by a tie cell
set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] xprop_reset_tie]
set high [odb::dbNet_create $block xprop_reset_high]
[$tie findITerm HI] connect $high
set reset [$register findITerm RESET_B]
$reset disconnect
$reset connect $high
puts "xprop_reset_tie: RESET_B of [$register getName], behind $port, tied high"

write_verilog $::env(BAD_NETLIST)
