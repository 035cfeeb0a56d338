set core_period 40.0

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]

# test_mode is static, and the tester holds it high in both test modes
set_case_analysis 1 [get_ports test_mode]

# clock mux puts the ring domain on core_clk, so every chain shifts on one clock
set_case_analysis 1 [get_pins u_ring_clock_mux.u_cell/S]

source [file join [file dirname [info script]] electrical.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set budget [expr {0.4 * $core_period}]

# inputs
set_input_delay {*}$core_outside -max $budget [get_ports {hit_* inner_* ring_in_* scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {hit_* inner_* ring_in_* scan_en scan_in*}]

# outputs
set_output_delay {*}$core_outside -max $budget [get_ports {cand_* ring_out_* scan_out*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {cand_* ring_out_* scan_out*}]

# with test_mode high both resets bypass their synchronizers and reach every reset pin of their
# domain, so they need a bound and no removal check
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
