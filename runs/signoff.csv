name,figure,value
saltarello_dnr,bench_cycles,17878
saltarello_dnr,bench_samples_per_cycle,0.3887
saltarello_dnr,bench_window_end_ns,14256.4
saltarello_dnr,bench_window_start_ns,3718
saltarello_dnr,cell_area_um2,8161.77
saltarello_dnr,core_area_um2,37877.9
saltarello_dnr,die_area_um2,37877.9
saltarello_dnr,excepted_endpoints,0
saltarello_dnr,exceptions,3
saltarello_dnr,hold_slack_ns,0.009759
saltarello_dnr,period_ns,0.889
saltarello_dnr,power_mw,79.8235
saltarello_dnr,setup_slack_ns,0.051918
saltarello_dnr,synth_cells,43733
saltarello_dnr,timed_endpoints,36784
saltarello_dnr,wire_length_um,388438
saltarello_dnr_1250,bench_cycles,17878
saltarello_dnr_1250,bench_samples_per_cycle,0.3887
saltarello_dnr_1250,bench_window_end_ns,14256.4
saltarello_dnr_1250,bench_window_start_ns,3718
saltarello_dnr_1250,cell_area_um2,8161.77
saltarello_dnr_1250,core_area_um2,37877.9
saltarello_dnr_1250,die_area_um2,37877.9
saltarello_dnr_1250,excepted_endpoints,0
saltarello_dnr_1250,exceptions,3
saltarello_dnr_1250,hold_slack_ns,0.009759
saltarello_dnr_1250,period_ns,0.8
saltarello_dnr_1250,power_mw,89.0691
saltarello_dnr_1250,setup_slack_ns,0.005714
saltarello_dnr_1250,synth_cells,43733
saltarello_dnr_1250,timed_endpoints,36784
saltarello_dnr_1250,wire_length_um,388438
saltarello_dnr_rect,bench_cycles,17878
saltarello_dnr_rect,bench_samples_per_cycle,0.3887
saltarello_dnr_rect,bench_window_end_ns,14256.4
saltarello_dnr_rect,bench_window_start_ns,3718
saltarello_dnr_rect,cell_area_um2,7925.08
saltarello_dnr_rect,core_area_um2,27997.5
saltarello_dnr_rect,die_area_um2,27997.5
saltarello_dnr_rect,excepted_endpoints,0
saltarello_dnr_rect,exceptions,3
saltarello_dnr_rect,hold_slack_ns,0.009523
saltarello_dnr_rect,period_ns,0.8
saltarello_dnr_rect,power_mw,88.4864
saltarello_dnr_rect,setup_slack_ns,0.007108
saltarello_dnr_rect,synth_cells,43733
saltarello_dnr_rect,timed_endpoints,36784
saltarello_dnr_rect,wire_length_um,389823
