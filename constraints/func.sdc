set core_period 9.98
set ring_period 40.0

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# test logic held off in functional use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# clock mux passes ring_clk to the ring domain
set_case_analysis 0 [get_pins u_ring_clock_mux.u_cell/S]

source [file join [file dirname [info script]] electrical.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# hit map, from the deserializers beside the west edge
set_input_delay {*}$core_outside -max 4.0 [get_ports hit_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports hit_*]

# inner station map and tile bits, across the die
set_input_delay {*}$core_outside -max 5.0 [get_ports inner_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports inner_*]

# candidates
set_output_delay {*}$core_outside -max 4.5 [get_ports cand_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports cand_*]

# scan ports
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# register ring
set_input_delay {*}$ring_outside -max 16.0 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 16.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out_*]

# core_rst_n is sampled by its two-flop synchronizer only, so it needs a bound and no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ring_rst_n is sampled as data by the first stage of its two-flop synchronizer only, so it needs a
# bound and no hold check; the bound is a quarter of the ring period, so that the edge at which a
# fall or a rise counts is known to within one edge
set_max_delay 10.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ring to core crossings are bounded to one core_clk cycle, so the command, address and data words
# held under the request settle before the synchronized request is seen
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core to ring crossings are bounded to one core_clk cycle, so the read data and error held under
# the acknowledge settle long before the acknowledge passes its ring_clk synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
