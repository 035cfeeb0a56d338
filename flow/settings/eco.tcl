# timing repair on the routed and extracted database; sign-off extracts with the
# same rules, so a small margin covers the wires that the router lays anew
set eco_setup_margin 0.05
set eco_hold_margin 0.05

# slew and load on the extracted wires; sign-off read up to 1.42 ns against the
# 1.0 ns limit where the routing step's own repair had passed, and 1.29 ns
# where this step repaired without a margin
set eco_slew_margin 10
set eco_cap_margin 10
set eco_limit_rounds 2

# balance after routing, on the extracted wires at the slow corner: every
# leaf of the tree whose registers are early by more than the balance spread
# against the latest gets a chain of delay cells, which go where the decap
# stood, in gaps of three sites or more, so the delay cell is the narrow
# clkbuf_1; cells this near a chain may move aside for it
set balance_rounds 4
set balance_spread 0.3
set balance_tolerance 0.02
set delay_cell sky130_fd_sc_hd__clkbuf_1
set delay_estimate 0.3
set balance_room 15.0
