name,figure,value
oab_slice,bench_cycles,4354
oab_slice,bench_records_per_cycle,2
oab_slice,bench_storm_end_ns,3554.67
oab_slice,bench_storm_items_per_cycle,2
oab_slice,bench_storm_start_ns,2221.17
oab_slice,cell_area_um2,7053.03
oab_slice,core_area_um2,33379.7
oab_slice,die_area_um2,34235.8
oab_slice,excepted_endpoints,0
oab_slice,exceptions,2
oab_slice,hold_slack_ns,-0.000821
oab_slice,period_ns,0.8889
oab_slice,power_mw,84.5563
oab_slice,setup_slack_ns,-0.020733
oab_slice,synth_cells,37086
oab_slice,timed_endpoints,37146
oab_slice,wire_length_um,572743
oab_top,bench_cycles,4354
oab_top,bench_records_per_cycle,2
oab_top,bench_storm_end_ns,3554.67
oab_top,bench_storm_items_per_cycle,2
oab_top,bench_storm_start_ns,2221.17
oab_top,cell_area_um2,7330.88
oab_top,core_area_um2,189722
oab_top,die_area_um2,191616
oab_top,excepted_endpoints,516
oab_top,exceptions,21
oab_top,hold_slack_ns,0.009597
oab_top,max_delays_ns,0.8889
oab_top,period_ns,0.8889
oab_top,power_mw,413.378
oab_top,setup_slack_ns,0.000458
oab_top,synth_cells,38455
oab_top,timed_endpoints,58427
oab_top,wire_length_um,814786
