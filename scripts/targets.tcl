# targets of the floorplan, scan and layout checks; the flow never reads this
# file, so a change to the flow's settings can't move what the checks hold it to

# floorplan
set utilization_range {0.50 0.68}
set aspect_range {1.3 1.5}

# scan
set scan_chain_count 16
set scan_chain_spread_pct 10.0

# signal routing, clock nets included
set routing_layers {met1 met4}
