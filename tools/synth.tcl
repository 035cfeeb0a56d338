lassign $argv out_dir pivot_passes threads
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref

# libraries, the slow corner first because it sets the units
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# wires from the process, not from the wire load model
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# clock gates come only through sl_clock_gate, scan flops only from the scan insertion in layout,
# and delay and clock cells only from the layout's own repair and tree
set_dont_use {
  sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_*
  sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s* sky130_fd_sc_hd__clkdlybuf4s*
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
  sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einv*
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__macro_sparecell
}

set_thread_count $threads

# registers as the RTL writes them, so that equivalence and the RTL check can pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -off

read_rtl -top sector_logic -parameter PIVOT_PASSES=$pivot_passes $sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
write_reference $out_dir/reference.v
write_netlist $out_dir/sector_logic.v
