# global placement
set place_density 0.70
set global_padding 1

# scan chains, stitched by location after global placement
set scan_chain_ports {scan_in scan_out}
set sync_first_stage {*.u_first}
set scan_out_buffer sky130_fd_sc_hd__buf_2

# detailed placement; the tie cell beside some cells breaks npc.2
set tie_padding 1

# input buffer of the strobe port, which meets logic rather than a register
set strobe_port hit_strobe
set port_buffer sky130_fd_sc_hd__buf_4
