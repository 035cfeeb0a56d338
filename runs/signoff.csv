name,figure,value
sector_logic,bench_crossing_interval_cycles,2
sector_logic,bench_cycles,26010
sector_logic,bench_idle_end_ns,258332
sector_logic,bench_idle_start_ns,255738
sector_logic,bench_latency_cycles,15
sector_logic,bench_load_end_ns,251456
sector_logic,bench_load_start_ns,241476
sector_logic,cell_area_um2,593130
sector_logic,core_area_um2,5.23065e+06
sector_logic,die_area_um2,5.32939e+06
sector_logic,excepted_endpoints,5748
sector_logic,exceptions,16
sector_logic,hold_slack_ns,0.072062
sector_logic,max_delays_ns,59.98
sector_logic,period_ns,9.98
sector_logic,power_mw,102.696
sector_logic,setup_slack_ns,0.439346
sector_logic,synth_cells,39546
sector_logic,timed_endpoints,78267
sector_logic,wire_length_um,4.79475e+06
