name,figure,value
dce,bench_full_end_ns,17513
dce,bench_full_start_ns,1306
dce,bench_idle_end_ns,25822
dce,bench_idle_start_ns,23853
dce,bench_partial_end_ns,22373
dce,bench_partial_start_ns,21834
dce,bench_pass_cycles,576
dce,bench_pass_cycles_latency72,576
dce,cell_area_um2,12777.2
dce,core_area_um2,34750.9
dce,die_area_um2,36413.3
dce,excepted_endpoints,496
dce,exceptions,11
dce,hold_slack_ns,0.011984
dce,max_delays_ns,0.938
dce,period_ns,0.938
dce,power_mw,80.878
dce,setup_slack_ns,0.031804
dce,synth_cells,61270
dce,timed_endpoints,102813
dce,wire_length_um,442194
dce_eco,bench_full_end_ns,17513
dce_eco,bench_full_start_ns,1306
dce_eco,bench_idle_end_ns,25822
dce_eco,bench_idle_start_ns,23853
dce_eco,bench_partial_end_ns,22373
dce_eco,bench_partial_start_ns,21834
dce_eco,bench_pass_cycles,576
dce_eco,bench_pass_cycles_latency72,576
dce_eco,cell_area_um2,12783.5
dce_eco,core_area_um2,34750.9
dce_eco,die_area_um2,36413.3
dce_eco,excepted_endpoints,496
dce_eco,exceptions,11
dce_eco,hold_slack_ns,0.011189
dce_eco,max_delays_ns,0.938
dce_eco,period_ns,0.938
dce_eco,power_mw,69.7219
dce_eco,setup_slack_ns,0.02981
dce_eco,synth_cells,61228
dce_eco,timed_endpoints,102849
dce_eco,wire_length_um,442451
dce_eco_errors,bench_full_end_ns,17513
dce_eco_errors,bench_full_start_ns,1306
dce_eco_errors,bench_idle_end_ns,25822
dce_eco_errors,bench_idle_start_ns,23853
dce_eco_errors,bench_partial_end_ns,22373
dce_eco_errors,bench_partial_start_ns,21834
dce_eco_errors,bench_pass_cycles,576
dce_eco_errors,bench_pass_cycles_latency72,576
dce_eco_errors,cell_area_um2,12842.4
dce_eco_errors,core_area_um2,34750.9
dce_eco_errors,die_area_um2,36413.3
dce_eco_errors,excepted_endpoints,496
dce_eco_errors,exceptions,11
dce_eco_errors,hold_slack_ns,0.011984
dce_eco_errors,max_delays_ns,0.938
dce_eco_errors,period_ns,0.938
dce_eco_errors,power_mw,69.7781
dce_eco_errors,setup_slack_ns,0.02981
dce_eco_errors,synth_cells,61836
dce_eco_errors,timed_endpoints,103080
dce_eco_errors,wire_length_um,448915
