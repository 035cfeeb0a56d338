# metal-only change of release 1.2 on the routed layout of release 1.1: the
# ring reset synchronizer samples the reset on the first stage's D, and both
# stages' reset pins take the tie cell's net, which the first stage's D had
set reset_first u_ring_reset_sync.g_async_assert.u_first
set reset_second u_ring_reset_sync.g_async_assert.u_second

# each line: a pin and the pin whose net in the start layout it takes
set reconnections [list \
  [list $reset_first D $reset_first RESET_B] \
  [list $reset_first RESET_B $reset_first D] \
  [list $reset_second RESET_B $reset_first D]]

# new wires stay on met1 and met2 in a window round the changed cells, and the
# rest of the layout is held as obstructions in that window
set eco_layers {met1 met2}
set eco_window_margin 40.0

# a wire is cut where it touches a pin that leaves its net or lies nearer to
# that pin than the layer's spacing
