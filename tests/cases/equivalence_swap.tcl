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
set kit [ord::get_db]

# pairs of cells with the same pins and a different function
set partners {
  and2 or2 or2 and2 nand2 nor2 nor2 nand2 nand3 nor3 nor3 nand3
  a21oi o21ai o21ai a21oi a21o o21a o21a a21o a22o o22a o22a a22o
  a22oi o22ai o22ai a22oi a211oi o211ai o211ai a211oi a31oi o31ai o31ai a31oi
  a221oi o221ai o221ai a221oi xor2 xnor2 xnor2 xor2
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "equivalence_swap: nothing drives [$net getName]"
}

# back from cand_first[0] through buffers, inverters and its register to the
# first gate that has a partner
set net [[$block findBTerm {cand_first[0]}] getNet]
set swapped ""
for {set step 0} {$step < 20 && $swapped eq ""} {incr step} {
  set inst [driver_of $net]
  set master [[$inst getMaster] getName]
  regexp {^sky130_fd_sc_hd__([a-z0-9]+)_\d+$} $master -> function
  if {[dict exists $partners $function]} {
    set partner [$kit findMaster sky130_fd_sc_hd__[dict get $partners $function]_1]
    if {$partner eq "NULL"} {
      error "equivalence_swap: no partner cell for $master"
    }
    if {![$inst swapMaster $partner]} {
      error "equivalence_swap: [$partner getName] does not fit [$inst getName]"
    }
    set swapped "[$inst getName] $master -> [$partner getName]"
  } elseif {[$inst findITerm D] ne "NULL"} {
    set net [[$inst findITerm D] getNet]
  } elseif {[$inst findITerm A] ne "NULL"} {
    set net [[$inst findITerm A] getNet]
  } else {
    error "equivalence_swap: no way back through [$inst getName] ($master)"
  }
}
if {$swapped eq ""} {
  error "equivalence_swap: no gate with a partner in 20 steps from cand_first\[0\]"
}
puts "equivalence_swap: $swapped, in the cone of cand_first\[0\]"

write_verilog $::env(BAD_NETLIST)
