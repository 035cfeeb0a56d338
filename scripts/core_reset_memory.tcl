source flow/settings/kit.tcl

set corner $::env(CORNER)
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

# misses listed in signoff/pending stay open without failing the check
set pending {}
set listed {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}

proc fail {message} {
  puts "core reset memory: FAIL, $message"
  exit 1
}

set start [get_pins -quiet u_core_reset_sync.u_second/CLK]
if {[llength $start] != 1} {
  fail "[llength $start] core reset synchronizer second stages found"
}

# memory inputs other than the clocks
set block [ord::get_db_block]
set srams {}
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend srams $inst
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ![string match clk* $name] && [$iterm getNet] ne "NULL"} {
      lappend memory_pins "[$inst getName]/$name"
    }
  }
}

# the clock gates of the memories, found back from each memory clock pin
# through the buffers and inverters of the tree
set gate_pins {}
foreach inst $srams {
  foreach clock {clk0 clk1} {
    set net [[$inst findITerm $clock] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match *__sdlclkp_* $master]} {
        lappend gate_pins "[$driver getName]/GATE"
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
}
set gate_pins [lsort -unique $gate_pins]
puts "[llength $srams] memories, [llength $memory_pins] memory inputs, [llength $gate_pins] memory clock gates"
if {[llength $srams] != 12 || [llength $gate_pins] == 0} {
  fail "expected 12 memories and their clock gates"
}

set endpoints [get_pins [concat $memory_pins $gate_pins]]
set reset_pins [get_pins -quiet -hierarchical */RESET_B]

# the path search leaves clear-to-output arcs out by default, which is how
# sign-off's timing runs, so these paths are found only with them enabled
set without [find_timing_paths -from $start -through $reset_pins -to $endpoints -path_delay min_max \
  -group_path_count 10000 -endpoint_path_count 1]
puts "paths without preset and clear arcs: [llength $without]"
set sta_preset_clear_arcs_enabled 1

set failed 0
foreach check {max min} {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -from $start -through $reset_pins -to $endpoints -path_delay $check \
    -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    fail "no $kind path from the second stage through a reset pin to a memory input or gate enable"
  }

  # each path's clear pin, and the endpoints by memory and pin
  set reached [dict create]
  set worst ""
  set worst_path ""
  set negative 0
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set clear ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input" && [lindex [split [get_full_name $pin] /] end] eq "RESET_B"} {
        set clear [get_full_name $pin]
      }
    }
    if {$clear eq ""} {
      fail "the $kind path to $endpoint passes no reset pin"
    }
    set slack [get_property $path slack]
    set pin [lindex [split $endpoint /] end]
    regsub {\[\d+\]$} $pin {} pin
    dict lappend reached $pin $slack
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path [list $endpoint $clear [get_property $path arrival]]
    }
    if {$slack < 0} {
      incr negative
    }
  }

  # every memory and at least one gate must be reached
  set endpoint_names [lmap path $paths {get_full_name [get_property $path endpoint]}]
  set memories_reached 0
  foreach inst $srams {
    set name [string map {\\ {}} [$inst getName]]
    foreach endpoint $endpoint_names {
      if {[string first "$name/" $endpoint] == 0} {
        incr memories_reached
        break
      }
    }
  }
  set gates_reached [llength [dict get [dict merge [dict create GATE {}] $reached] GATE]]
  foreach pin [lsort [dict keys $reached]] {
    set slacks [dict get $reached $pin]
    set below [llength [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]]
    puts [format "%s %-6s %4d endpoints, %4d with negative slack, worst slack %8.3f" $check $pin \
      [llength $slacks] $below [tcl::mathfunc::min {*}$slacks]]
  }
  lassign $worst_path endpoint clear arrival
  puts [format "%s worst %s slack %.3f arrival %.3f through %s" $check $endpoint $worst $arrival $clear]
  puts [format "FIGURE core_reset_memory_%s_endpoints_%s %d" $kind $corner [llength $paths]]
  puts [format "FIGURE core_reset_memory_%s_slack_ns_%s %.3f" $kind $corner $worst]
  if {$memories_reached != [llength $srams]} {
    fail "$kind paths reach [expr {[llength $srams] - $memories_reached}] of [llength $srams] memories at none of their inputs"
  }
  if {$gates_reached == 0} {
    fail "no $kind path reaches a memory clock gate enable"
  }
  if {$negative} {
    set key core_reset_memory_${kind}_[lindex [split $corner _] 0]
    if {$key in $pending} {
      puts "open  $kind: $negative endpoints with negative slack, listed as $key"
      lappend listed $key
    } else {
      puts "$kind: $negative endpoints with negative slack"
      set failed 1
    }
  }
}

if {$failed} {
  puts "core reset memory: FAIL, negative slack at $corner"
  exit 1
}
if {[llength $listed]} {
  puts "core reset memory: OPEN at $corner, listed as [join $listed {, }]"
  exit 0
}
puts "core reset memory: PASS"
