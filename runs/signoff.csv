name,figure,value
saltarello_dnr,bench_cycles,17878
saltarello_dnr,bench_samples_per_cycle,0.3887
saltarello_dnr,bench_window_end_ns,14256.4
saltarello_dnr,bench_window_start_ns,3718
saltarello_dnr,cell_area_um2,8068.35
saltarello_dnr,core_area_um2,37877.9
saltarello_dnr,die_area_um2,37877.9
saltarello_dnr,excepted_endpoints,0
saltarello_dnr,exceptions,2
saltarello_dnr,hold_slack_ns,0.010843
saltarello_dnr,period_ns,0.889
saltarello_dnr,power_mw,79.5717
saltarello_dnr,setup_slack_ns,0.063788
saltarello_dnr,synth_cells,44696
saltarello_dnr,timed_endpoints,36784
saltarello_dnr,wire_length_um,386125
saltarello_dnr_1250,bench_cycles,17878
saltarello_dnr_1250,bench_samples_per_cycle,0.3887
saltarello_dnr_1250,bench_window_end_ns,14256.4
saltarello_dnr_1250,bench_window_start_ns,3718
saltarello_dnr_1250,cell_area_um2,8068.35
saltarello_dnr_1250,core_area_um2,37877.9
saltarello_dnr_1250,die_area_um2,37877.9
saltarello_dnr_1250,excepted_endpoints,0
saltarello_dnr_1250,exceptions,2
saltarello_dnr_1250,hold_slack_ns,0.010843
saltarello_dnr_1250,period_ns,0.8
saltarello_dnr_1250,power_mw,88.7893
saltarello_dnr_1250,setup_slack_ns,0.008056
saltarello_dnr_1250,synth_cells,44696
saltarello_dnr_1250,timed_endpoints,36784
saltarello_dnr_1250,wire_length_um,386125
saltarello_dnr_rect,bench_cycles,17878
saltarello_dnr_rect,bench_samples_per_cycle,0.3887
saltarello_dnr_rect,bench_window_end_ns,14256.4
saltarello_dnr_rect,bench_window_start_ns,3718
saltarello_dnr_rect,cell_area_um2,7950.42
saltarello_dnr_rect,core_area_um2,27997.5
saltarello_dnr_rect,die_area_um2,27997.5
saltarello_dnr_rect,excepted_endpoints,0
saltarello_dnr_rect,exceptions,2
saltarello_dnr_rect,hold_slack_ns,0.012851
saltarello_dnr_rect,period_ns,0.8
saltarello_dnr_rect,power_mw,88.3587
saltarello_dnr_rect,setup_slack_ns,0.009238
saltarello_dnr_rect,synth_cells,44696
saltarello_dnr_rect,timed_endpoints,36784
saltarello_dnr_rect,wire_length_um,388211
