set cell_kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd
set views $::env(VIEWS)

# the flow platform's views of the kit, as sign-off reads them; the kit's own
# cell lef gives the antenna diode a gate area, so a net with a diode passes the
# antenna check here at about a quarter of its real side-area ratio
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $views/$sram_master.lef

# setup is judged at the slow corner, hold at the fast one as well; the sram
# has a typical view only
set sram_lib $views/${sram_master}_TT_1p8V_25C.lib
set slow_libs [list $cell_kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $sram_lib]
set fast_libs [list $cell_kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $sram_lib]

# the kit's extraction rules drawn from calibre, by the corner's wire extreme
set extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.%s.calibre
set corner_extremes {ss max tt nom ff min}

set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
# and2_0 breaks npc.2 beside most of its neighbours, so it gives way to and2_1
set npc_swaps {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1}
set dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}
