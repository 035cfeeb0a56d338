source flow/settings/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

# cells, macros and level straps; rails, blockages and names hidden
set options {}
foreach control {Blockages/Placement Nets/Signal Misc/Instances/Names Layers/met1 Layers/met2 Layers/met3} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
