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
