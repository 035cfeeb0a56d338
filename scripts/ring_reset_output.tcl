source flow/settings/kit.tcl

set corner $::env(CORNER)
set budget $::env(RING_OUTPUT_BUDGET)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_kit/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_def $::env(DEF)
read_spef $::env(SPEF)
puts "corner $corner, wires from $::env(SPEF)"

# the constraints of sign-off, with their derates and uncertainty
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set start [get_pins -quiet u_ring_reset_sync.u_second/CLK]
set outputs [get_ports -quiet ring_out_*]
if {[llength $start] != 1 || [llength $outputs] != 9} {
  puts "ring reset output: FAIL, [llength $start] synchronizer second stages and [llength $outputs] ring outputs found"
  exit 1
}

# the path search leaves clear-to-output arcs out by default, which is how
# sign-off's timing runs, so the paths are found only with them enabled
set without [find_timing_paths -from $start -to $outputs -path_delay min_max -group_path_count 100]
puts "paths without preset and clear arcs: [llength $without]"
set sta_preset_clear_arcs_enabled 1

set failed 0
foreach check {max min} {
  set worst ""
  foreach port $outputs {
    set name [get_full_name $port]
    set paths [find_timing_paths -from $start -to $port -path_delay $check]
    if {[llength $paths] == 0} {
      puts "ring reset output: FAIL, no $check path from the second stage to $name"
      exit 1
    }
    set path [lindex $paths 0]
    set clear ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input" && [lindex [split [get_full_name $pin] /] end] eq "RESET_B"} {
        set clear [get_full_name $pin]
      }
    }
    if {$clear eq ""} {
      puts "ring reset output: FAIL, the $check path to $name passes no reset pin"
      exit 1
    }
    set slack [get_property $path slack]

    # the port's budget as the report gives it
    with_output_to_variable report {
      report_checks -from $start -to $port -path_delay $check -digits 3
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay$} $report -> delay]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $report -> reported]} {
      puts "ring reset output: FAIL, the $check report to $name can't be read"
      exit 1
    }
    set wanted [expr {$check eq "max" ? -$budget : 0.0}]
    if {abs($delay - $wanted) > 0.0005 || abs($reported - $slack) > 0.0005} {
      puts "ring reset output: FAIL, $name reports an output delay of $delay ns and a slack of $reported ns,\
        expected $wanted and [format %.3f $slack]"
      exit 1
    }
    puts [format "%s %-16s slack %8.3f arrival %7.3f through %s" $check $name $slack \
      [get_property $path arrival] $clear]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set failed 1
    }
  }
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  puts [format "FIGURE ring_reset_output_%s_slack_ns_%s %.3f" $kind $corner $worst]
}

if {$failed} {
  puts "ring reset output: FAIL, negative slack at $corner"
  exit 1
}
puts "ring reset output: PASS"
