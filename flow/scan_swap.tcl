proc scan_master {master} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} [$master getName] -> prefix base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${prefix}s$base]
}

# scan data is tied to the flop's own output until the chains are stitched
proc swap_scan_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [scan_master [$inst getMaster]]
    if {$master eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    set output [[$scan_flop findITerm Q] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block ${name}_scan_q]
      [$scan_flop findITerm Q] connect $output
    }
    [$scan_flop findITerm SCD] connect $output
    incr swapped
  }
  puts "scan swap: $swapped flops"
}
