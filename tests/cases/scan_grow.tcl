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
  error "scan_grow: no scan flop on [$net getName]"
}

# move the first 60 flops of chain 1 to the end of chain 0, so that chain 0
# grows by 60 and chain 1 shrinks by as many
set moved 60
set first [scan_load [[$block findBTerm {scan_in[1]}] getNet]]
set head_net [[$first findITerm SCD] getNet]
set last $first
for {set step 1} {$step < $moved} {incr step} {
  set last [scan_load [[$last findITerm Q] getNet]]
}
set next [scan_load [[$last findITerm Q] getNet]]

set scan_out [$block findBTerm {scan_out[0]}]
set end_net [$scan_out getNet]
set scan_data [$first findITerm SCD]
$scan_data disconnect
$scan_data connect $end_net
$scan_out disconnect
$scan_out connect [[$last findITerm Q] getNet]
set scan_data [$next findITerm SCD]
$scan_data disconnect
$scan_data connect $head_net
puts "scan_grow: chain 0 now runs on through [$first getName] to [$last getName], and chain 1 starts at [$next getName]"

write_def $::env(BAD_DEF)
