# clock gates
set clock_gate_master sky130_fd_sc_hd__sdlclkp_4
set root_gate u_core_gate.u_cell
set clock_mux u_ring_clock_mux.u_cell
set clock_buffer sky130_fd_sc_hd__clkbuf_8

# tree; half of the 0.6 ns core skew is left for routing and the other corners
set clock_max_skew 0.3

# clock pins at most 150 ps at tt; a pin at the end of a long leaf wire read
# 180 ps at ss and 153 ps at tt, so the slow corner is held to 150 ps as well
set clock_max_sink_slew 0.15

# repair after the tree
set setup_margin 0.1
set hold_margin 0.12
