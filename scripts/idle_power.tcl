source flow/settings/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $views/${sram_master}_TT_1p8V_25C.lib

# wires from the extraction where there is one, else from the placement, else
# from the library's wire load model for a netlist that is not placed yet
set design $::env(DESIGN)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {[string match *.def $design]} {
  read_def $design
} else {
  read_verilog $design
  link_design sector_logic
}
read_sdc constraints/func.sdc
if {$spef ne ""} {
  read_spef $spef
  set wires "extracted, $spef"
} elseif {[string match *.def $design]} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from the placement"
} else {
  set_wire_load_model -name Small
  set wires "wire load model Small"
}
puts "design $design, wires $wires"

proc report_text {command} {
  sta::redirect_string_begin
  eval $command
  return [sta::redirect_string_end]
}

# standard-cell power is everything but the macros
set failed 0
foreach window {load idle} {
  read_vcd -scope power_window/bench/dut $::env([string toupper $window]_VCD)

  set annotation [report_text report_activity_annotation]
  if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated]
      || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "error: activity annotation not understood:\n$annotation"
    exit 1
  }
  set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  puts [format "%s window: %d pins from the simulation, %.1f%%" $window $annotated $share]
  if {$share < 99.0} {
    puts "error: the $window window misses pins of the netlist, so it is not the netlist simulated"
    set failed 1
  }

  set report [report_text {report_power -digits 6}]
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]
        || ![string is double -strict $total]} {
      puts "error: no $group line in the power report:\n$report"
      exit 1
    }
    set power($window,$group) $total
  }
  puts $report
  set cells($window) [expr {$power($window,Total) - $power($window,Macro)}]
  puts [format "FIGURE %s_cell_power_mw %.4f" $window [expr {1e3 * $cells($window)}]]
}

if {$cells(load) <= 0.0} {
  puts "error: no standard-cell power in the load window"
  exit 1
}
set ratio [expr {$cells(idle) / $cells(load)}]
puts [format "FIGURE idle_power_ratio %.4f" $ratio]
if {$ratio > 0.15} {
  puts [format "idle power: FAIL, %.4f of the load power, against 0.15" $ratio]
  exit 1
}
if {$failed} {
  puts "idle power: FAIL"
  exit 1
}
puts [format "idle power: PASS, %.4f of the load power, against 0.15" $ratio]
