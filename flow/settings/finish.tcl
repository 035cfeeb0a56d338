# fill and decap cells, left out of the instance count and the netlist
set physical_pattern {__(fill|decap)_\d+$}
