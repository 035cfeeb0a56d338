source flow/settings/kit.tcl
source flow/settings/reset_eco.tcl
set layout $::env(ECO_LAYOUT)

# the spliced DEF becomes the change's database
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout/eco_spliced.def
set block [ord::get_db_block]

# DEF writes both LOCKED and FIRM as FIXED and reads FIXED back as FIRM; the
# release database held its macros and well taps LOCKED, so they are again
set locked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {BLOCK CORE_WELLTAP} && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "locked: $locked macros and well taps"
foreach line $reconnections {
  lassign $line inst pin from_inst from_pin
  set net [[[$block findInst $inst] findITerm $pin] getNet]
  puts "pin $inst/$pin: [$net getName], [llength [$net getITerms]] cell pins"
}
write_db $layout/eco.odb
write_def $layout/eco.def
