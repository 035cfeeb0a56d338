# outline
set utilization 0.55
set die_margin 10.0

# sram stack, six rows of two columns
set stack_rows 6
# a row channel carries the buses of four memory ports from the band; at 60 um
# its mouth beside the band overflowed the horizontal tracks by about 12%
set row_channel 74.0
set stack_margin 40.0
set column_channel 60.0
set east_channel 60.0
set sram_halo 2.0

# sram top edges 0.8 to 1.5 um above a multiple of 6.9 um route cleanly
set sram_top_grid 6.9
set sram_top_offset 1.1

# macro rows, north to south, west column first
set sram_rows {
  {u_window_map[0] u_confirm_map[0]}
  {u_window_map[1] u_window_map[3]}
  {u_window_map[2] u_confirm_map[1]}
  {u_window_map[6] u_confirm_map[3]}
  {u_window_map[5] u_window_map[7]}
  {u_window_map[4] u_confirm_map[2]}
}

# the north rows are mirrored, so both halves turn their read-only port to the
# middle channel, which is then the lightest and also takes the sorter
set mirrored_rows {0 1 2}

# channels take the logic of these units and ports only
set channel_units {u_window_lookup u_confirm u_sorter}
set channel_ports {cand_*}

# pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_length 1.0
set pin_pitch 2.72
set pin_sides {
  west  {hit_*}
  south {inner_* core_clk core_rst_n}
  east  {cand_*}
  north {ring_* scan_* test_mode}
}

# power grid; the drop is set by the level straps, fed at both die edges, and the
# upright straps carry only the current of their own tile
set rail_layer met1
set rail_width 0.48
set vertical_strap_layer met4
set vertical_strap_width 1.6
set vertical_strap_pitch 108.8
set horizontal_strap_layer met5
set horizontal_strap_width 3.2
set horizontal_strap_pitch 108.8

# taps, within the kit's 15 um of every cell
set tap_distance 14

# layers
set signal_layers {met1 met4}
set supply_top_layer met5

