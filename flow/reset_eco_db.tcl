source flow/settings/kit.tcl
source flow/settings/reset_eco.tcl
set layout $::env(ECO_LAYOUT)

# the spliced DEF becomes the change's database
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout/eco_spliced.def
set block [ord::get_db_block]
foreach line $reconnections {
  lassign $line inst pin from_inst from_pin
  set net [[[$block findInst $inst] findITerm $pin] getNet]
  puts "pin $inst/$pin: [$net getName], [llength [$net getITerms]] cell pins"
}
write_db $layout/eco.odb
write_def $layout/eco.def
