name,figure,value
omr,bench_cycles,17803
omr,bench_mask_latency_cycles,15
omr,bench_pixels_per_kcycle,994.5
omr,cell_area_um2,7470.41
omr,core_area_um2,25895.2
omr,die_area_um2,26595.1
omr,excepted_endpoints,320
omr,exceptions,10
omr,hold_slack_ns,0.005034
omr,max_delays_ns,1
omr,period_ns,1
omr,power_mw,42.6698
omr,setup_slack_ns,0.014284
omr,synth_cells,53176
omr,timed_endpoints,32417
omr,wire_length_um,285275
omr_eco,bench_cycles,17803
omr_eco,bench_mask_latency_cycles,15
omr_eco,bench_pixels_per_kcycle,994.5
omr_eco,cell_area_um2,7507.24
omr_eco,core_area_um2,25895.2
omr_eco,die_area_um2,26595.1
omr_eco,excepted_endpoints,318
omr_eco,exceptions,10
omr_eco,hold_slack_ns,0.004905
omr_eco,max_delays_ns,1
omr_eco,period_ns,1
omr_eco,power_mw,42.8009
omr_eco,setup_slack_ns,0.028981
omr_eco,synth_cells,53302
omr_eco,timed_endpoints,32389
omr_eco,wire_length_um,289484
omr_grid_repair,bench_cycles,17803
omr_grid_repair,bench_mask_latency_cycles,15
omr_grid_repair,bench_pixels_per_kcycle,994.5
omr_grid_repair,cell_area_um2,7470.41
omr_grid_repair,core_area_um2,25895.2
omr_grid_repair,die_area_um2,26595.1
omr_grid_repair,excepted_endpoints,320
omr_grid_repair,exceptions,10
omr_grid_repair,hold_slack_ns,0.005034
omr_grid_repair,max_delays_ns,1
omr_grid_repair,period_ns,1
omr_grid_repair,power_mw,42.6698
omr_grid_repair,setup_slack_ns,0.014284
omr_grid_repair,synth_cells,53176
omr_grid_repair,timed_endpoints,32417
omr_grid_repair,wire_length_um,285275
