source flow/settings/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

# routing on met1 to met4 over the cells; fill, decap, names and rails hidden
set options {}
foreach control {Blockages/Placement Misc/Instances/Names Instances/Physical/Fill\ cell Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
