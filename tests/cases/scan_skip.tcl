source flow/settings/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)
set block [ord::get_db_block]

# the next scan flop, through hold buffers on the way
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] findITerm X]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A" && $output ne "NULL"
        && [$output getNet] ne "NULL"} {
      return [scan_load [$output getNet]]
    }
  }
  error "scan_skip: no scan flop on [$net getName]"
}

# walk 100 flops into chain 5, then feed the next flop from the scan input of
# that one, which leaves it hanging off the chain
set net [[$block findBTerm {scan_in[5]}] getNet]
for {set step 0} {$step < 100} {incr step} {
  set net [[[scan_load $net] findITerm Q] getNet]
}
set skipped [scan_load $net]
set next [scan_load [[$skipped findITerm Q] getNet]]
set scan_data [$next findITerm SCD]
$scan_data disconnect
$scan_data connect [[$skipped findITerm SCD] getNet]
puts "scan_skip: [$next getName] now bypasses [$skipped getName]"

write_def $::env(BAD_DEF)
