lassign $argv out_dir pivot_passes threads
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_512x32_c2_bm_bist

# libraries, the slow corner first because it sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# wires from the process, not from the wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# clock gate, scan, latch, delay and non-logic cells barred as on sky130
set_dont_use {
  sg13g2_lgcp_* sg13g2_slgcp_*
  sg13g2_dlygate4sd*
  sg13g2_sdf*
  sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}

set_thread_count $threads

# registers as the RTL writes them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -off

read_rtl -top sector_logic -parameter PIVOT_PASSES=$pivot_passes $sources

# the functional constraints name sky130 cells, so a copy with SG13G2 drivers is written beside
# the netlist, without the derate of the typical-only sky130 SRAM view
set kit_cells {
  sky130_fd_sc_hd__clkbuf_8 sg13g2_buf_8
  sky130_fd_sc_hd__buf_2    sg13g2_buf_2
}
foreach name {func.sdc electrical.sdc} {
  set in [open constraints/$name]
  set out [open $out_dir/$name w]
  set held {}
  foreach line [split [string trimright [read $in]] \n] {
    if {[string match "#*" $line]} {
      lappend held $line
      continue
    }
    if {[string match "*sky130_sram_*" $line]} {
      set held {}
      continue
    }
    set line [string map $kit_cells $line]
    if {[string match "*sky130*" $line]} {
      error "$name: no SG13G2 counterpart for: $line"
    }
    foreach comment $held {
      puts $out $comment
    }
    set held {}
    puts $out $line
  }
  close $in
  close $out
}
read_sdc -read_dir /opt/signoff $out_dir/func.sdc

synthesize

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_netlist $out_dir/sector_logic_ihp.v
