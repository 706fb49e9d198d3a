name,figure,value
pacer,bench_cycles,17940
pacer,bench_ops_per_cycle,2
pacer,bench_window_end_ns,12319
pacer,bench_window_start_ns,1879
pacer,cell_area_um2,19634.1
pacer,cell_area_without_spares_um2,19402.9
pacer,core_area_um2,51359.5
pacer,die_area_um2,52363.8
pacer,excepted_endpoints,24262
pacer,exceptions,13
pacer,hold_slack_ns,0.007261
pacer,logic_power_mw,44.7288
pacer,max_delays_ns,0.952
pacer,period_ns,0.952
pacer,power_mw,165.784
pacer,setup_slack_ns,0.096249
pacer,synth_cells,111680
pacer,timed_endpoints,104838
pacer,wire_length_um,1.26831e+06
pacer_eco,bench_cycles,17814
pacer_eco,bench_ops_per_cycle,2
pacer_eco,bench_window_end_ns,12319
pacer_eco,bench_window_start_ns,1879
pacer_eco,cell_area_um2,18573.3
pacer_eco,core_area_um2,51359.5
pacer_eco,die_area_um2,52363.8
pacer_eco,excepted_endpoints,22018
pacer_eco,exceptions,13
pacer_eco,hold_slack_ns,0.006033
pacer_eco,max_delays_ns,0.952
pacer_eco,period_ns,0.952
pacer_eco,power_mw,164.839
pacer_eco,setup_slack_ns,0.060017
pacer_eco,synth_cells,103155
pacer_eco,timed_endpoints,95528
pacer_eco,wire_length_um,1.23149e+06
