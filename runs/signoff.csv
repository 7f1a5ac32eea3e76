name,figure,value
mlse_tile,bench_cycles,7304
mlse_tile,bench_decided_per_kcycle,6400
mlse_tile,bench_idle_end_ns,1583
mlse_tile,bench_idle_start_ns,223
mlse_tile,bench_steady_end_ns,5268
mlse_tile,bench_steady_start_ns,3092
mlse_tile,cell_area_um2,5031.16
mlse_tile,core_area_um2,7621.94
mlse_tile,die_area_um2,7621.94
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,2
mlse_tile,hold_slack_ns,0.006424
mlse_tile,period_ns,0.68
mlse_tile,power_mw,19.6607
mlse_tile,setup_slack_ns,0.047191
mlse_tile,synth_cells,29665
mlse_tile,timed_endpoints,23856
mlse_tile,wire_length_um,145161
mlse_tile_1600,bench_cycles,7304
mlse_tile_1600,bench_decided_per_kcycle,6400
mlse_tile_1600,bench_idle_end_ns,1583
mlse_tile_1600,bench_idle_start_ns,223
mlse_tile_1600,bench_steady_end_ns,5268
mlse_tile_1600,bench_steady_start_ns,3092
mlse_tile_1600,cell_area_um2,5031.16
mlse_tile_1600,core_area_um2,7621.94
mlse_tile_1600,die_area_um2,7621.94
mlse_tile_1600,excepted_endpoints,0
mlse_tile_1600,exceptions,2
mlse_tile_1600,hold_slack_ns,0.006424
mlse_tile_1600,period_ns,0.625
mlse_tile_1600,power_mw,21.1409
mlse_tile_1600,setup_slack_ns,0.021503
mlse_tile_1600,synth_cells,29665
mlse_tile_1600,timed_endpoints,23856
mlse_tile_1600,wire_length_um,145161
mlse_top,bench_clears,49
mlse_top,bench_clears_with_error_in_cycle,23
mlse_top,bench_cycles,7304
mlse_top,bench_decided_per_kcycle,6400
mlse_top,bench_idle_end_ns,1583
mlse_top,bench_idle_start_ns,223
mlse_top,bench_steady_end_ns,5268
mlse_top,bench_steady_start_ns,3092
mlse_top,cell_area_um2,11965.2
mlse_top,core_area_um2,94470.3
mlse_top,die_area_um2,94470.3
mlse_top,excepted_endpoints,276
mlse_top,exceptions,8
mlse_top,hold_slack_ns,0.011625
mlse_top,max_delays_ns,0.68
mlse_top,period_ns,0.68
mlse_top,power_mw,264.412
mlse_top,setup_slack_ns,0.063311
mlse_top,synth_cells,54378
mlse_top,timed_endpoints,91130
mlse_top,wire_length_um,494800
mlse_top_1600,bench_clears,49
mlse_top_1600,bench_clears_with_error_in_cycle,23
mlse_top_1600,bench_cycles,7304
mlse_top_1600,bench_decided_per_kcycle,6400
mlse_top_1600,bench_idle_end_ns,1583
mlse_top_1600,bench_idle_start_ns,223
mlse_top_1600,bench_steady_end_ns,5268
mlse_top_1600,bench_steady_start_ns,3092
mlse_top_1600,cell_area_um2,11965.2
mlse_top_1600,core_area_um2,94470.3
mlse_top_1600,die_area_um2,94470.3
mlse_top_1600,excepted_endpoints,276
mlse_top_1600,exceptions,8
mlse_top_1600,hold_slack_ns,0.011625
mlse_top_1600,max_delays_ns,0.625
mlse_top_1600,period_ns,0.625
mlse_top_1600,power_mw,290.062
mlse_top_1600,setup_slack_ns,0.008311
mlse_top_1600,synth_cells,54378
mlse_top_1600,timed_endpoints,91130
mlse_top_1600,wire_length_um,494800
mlse_top_eco,bench_clears,49
mlse_top_eco,bench_clears_with_error_in_cycle,23
mlse_top_eco,bench_cycles,7304
mlse_top_eco,bench_decided_per_kcycle,6400
mlse_top_eco,bench_idle_end_ns,1583
mlse_top_eco,bench_idle_start_ns,223
mlse_top_eco,bench_steady_end_ns,5268
mlse_top_eco,bench_steady_start_ns,3092
mlse_top_eco,cell_area_um2,12318.1
mlse_top_eco,core_area_um2,94470.3
mlse_top_eco,die_area_um2,94470.3
mlse_top_eco,excepted_endpoints,276
mlse_top_eco,exceptions,8
mlse_top_eco,hold_slack_ns,0.010604
mlse_top_eco,max_delays_ns,0.68
mlse_top_eco,period_ns,0.68
mlse_top_eco,power_mw,194.561
mlse_top_eco,setup_slack_ns,0.006807
mlse_top_eco,synth_cells,53338
mlse_top_eco,timed_endpoints,91030
mlse_top_eco,wire_length_um,482492
