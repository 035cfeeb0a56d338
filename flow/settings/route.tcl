# global route; the router lays wires between the tracks as well, so no share of
# a layer is held back for it: the stock cut of 0.2 left the channel mouths and
# the middle of the band 19,000 tracks short, and with none no gcell edge is short
set layer_adjustments {met1 0 met2 0 met3 0 met4 0}

# clock trunks on the wide upper layers; on met1 and met2 as well they take the
# room that the west band needs and global routing overflows
set clock_trunk_layers {met3 met4}

# repair on the global routes; the kit's extraction at the slow corner reads
# long wires up to a third slower than these estimates, so limits keep a margin
set slew_margin 30
set cap_margin 20
set setup_margin 0.05
set hold_margin 0.1
set timing_rounds 2
set limit_rounds 3

# limits on the extracted wires after detailed routing
set eco_slew_margin 10

# antennas; the sram inputs carry gate area in the run-time lef
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set antenna_rounds 3

# decap in every gap of three sites or more, fill in the rest
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_cells {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
