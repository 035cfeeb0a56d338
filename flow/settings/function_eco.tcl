# functional change on the routed layout of release 1.0: the registers whose
# next state the patch changes, by their names in the synthesized netlist
set eco_registers {u_ring_node.ring_out_frame$_DFF_PN0_}
set eco_prefix ring_frame_eco_

# what ends a fan-in cone: a register, a latch or a memory
set sequential_pattern {__(s?e?df|dl|sram_)}

# buffers and delay cells that the layout inserted on a register input; a cone
# input that such a chain carries to the old input keeps the chain, so the
# hold delay in front of the register stays where it is
set buffer_pattern {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$}

# rounds that place each new cell at the median of the pins it connects
set placement_rounds 40

# longest unbuffered new wire, and its repeater; the frame register and the
# byte counter lie 1,000 um apart
set eco_wire_length 600
set eco_buffer sky130_fd_sc_hd__buf_4
