name,figure,value
sector_logic,bench_crossing_interval_cycles,2
sector_logic,bench_cycles,26010
sector_logic,bench_idle_end_ns,258332
sector_logic,bench_idle_start_ns,255738
sector_logic,bench_latency_cycles,15
sector_logic,bench_load_end_ns,251456
sector_logic,bench_load_start_ns,241476
sector_logic,cell_area_um2,602640
sector_logic,core_area_um2,5.23065e+06
sector_logic,die_area_um2,5.32939e+06
sector_logic,excepted_endpoints,5778
sector_logic,exceptions,16
sector_logic,hold_slack_ns,0.086119
sector_logic,max_delays_ns,49.98
sector_logic,period_ns,9.98
sector_logic,power_mw,106.901
sector_logic,setup_slack_ns,0.631295
sector_logic,synth_cells,39561
sector_logic,timed_endpoints,78290
sector_logic,wire_length_um,4.79989e+06
sector_logic_eco,bench_crossing_interval_cycles,2
sector_logic_eco,bench_cycles,26010
sector_logic_eco,bench_idle_end_ns,258332
sector_logic_eco,bench_idle_start_ns,255738
sector_logic_eco,bench_latency_cycles,15
sector_logic_eco,bench_load_end_ns,251456
sector_logic_eco,bench_load_start_ns,241476
sector_logic_eco,cell_area_um2,602684
sector_logic_eco,core_area_um2,5.23065e+06
sector_logic_eco,die_area_um2,5.32939e+06
sector_logic_eco,excepted_endpoints,5778
sector_logic_eco,exceptions,16
sector_logic_eco,hold_slack_ns,0.086119
sector_logic_eco,max_delays_ns,49.98
sector_logic_eco,period_ns,9.98
sector_logic_eco,power_mw,106.903
sector_logic_eco,setup_slack_ns,0.631284
sector_logic_eco,synth_cells,39991
sector_logic_eco,timed_endpoints,78290
sector_logic_eco,wire_length_um,4.80233e+06
sector_logic_reset_eco,bench_crossing_interval_cycles,2
sector_logic_reset_eco,bench_cycles,26010
sector_logic_reset_eco,bench_idle_end_ns,258332
sector_logic_reset_eco,bench_idle_start_ns,255738
sector_logic_reset_eco,bench_latency_cycles,15
sector_logic_reset_eco,bench_load_end_ns,251456
sector_logic_reset_eco,bench_load_start_ns,241476
sector_logic_reset_eco,cell_area_um2,602684
sector_logic_reset_eco,core_area_um2,5.23065e+06
sector_logic_reset_eco,die_area_um2,5.32939e+06
sector_logic_reset_eco,excepted_endpoints,5778
sector_logic_reset_eco,exceptions,16
sector_logic_reset_eco,hold_slack_ns,0.086119
sector_logic_reset_eco,max_delays_ns,59.98
sector_logic_reset_eco,period_ns,9.98
sector_logic_reset_eco,power_mw,106.903
sector_logic_reset_eco,setup_slack_ns,0.631284
sector_logic_reset_eco,synth_cells,41795
sector_logic_reset_eco,timed_endpoints,78290
sector_logic_reset_eco,wire_length_um,4.80236e+06
