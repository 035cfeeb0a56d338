# clock gates
set clock_gate_master sky130_fd_sc_hd__sdlclkp_4
set root_gate u_core_gate.u_cell
set clock_mux u_ring_clock_mux.u_cell
set clock_buffer sky130_fd_sc_hd__clkbuf_8

# tree; half of the 0.6 ns core skew is left for routing and the other corners
set clock_max_skew 0.3

# clock pins at most 150 ps at tt, held to 135 ps for margin; routed pins at
# tt read 0.87 of the tree's slow-corner estimate in release 2.0 (110 against
# 127 ps), and the tree aims at 4/5 of its limit, so 0.19 ns at ss
set clock_max_sink_slew 0.19

# the tree takes the library's clock buffers and inverters only
set clock_cells {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4
  sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
}

# the last cell of a delay chain is sized by the capacitance it drives
set chain_end_cells {
  0.006 sky130_fd_sc_hd__clkbuf_1
  0.015 sky130_fd_sc_hd__clkbuf_2
  0.030 sky130_fd_sc_hd__clkbuf_4
  1.000 sky130_fd_sc_hd__clkbuf_8
}

# repair after the tree
set setup_margin 0.1
set hold_margin 0.12
