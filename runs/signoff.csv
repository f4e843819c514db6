name,figure,value
saltarello_dnr,bench_cycles,17814
saltarello_dnr,bench_samples_per_cycle,0.3891
saltarello_dnr,bench_window_end_ns,15785.5
saltarello_dnr,bench_window_start_ns,4086.3
saltarello_dnr,cell_area_um2,8008.68
saltarello_dnr,core_area_um2,37877.9
saltarello_dnr,die_area_um2,37877.9
saltarello_dnr,excepted_endpoints,0
saltarello_dnr,exceptions,2
saltarello_dnr,hold_slack_ns,0.014386
saltarello_dnr,period_ns,0.889
saltarello_dnr,power_mw,81.0895
saltarello_dnr,setup_slack_ns,0.008256
saltarello_dnr,synth_cells,44428
saltarello_dnr,timed_endpoints,34166
saltarello_dnr,wire_length_um,376943
saltarello_dnr_eco1,bench_cycles,17814
saltarello_dnr_eco1,bench_samples_per_cycle,0.3891
saltarello_dnr_eco1,bench_window_end_ns,15785.5
saltarello_dnr_eco1,bench_window_start_ns,4086.3
saltarello_dnr_eco1,cell_area_um2,8008.68
saltarello_dnr_eco1,core_area_um2,37877.9
saltarello_dnr_eco1,die_area_um2,37877.9
saltarello_dnr_eco1,excepted_endpoints,0
saltarello_dnr_eco1,exceptions,2
saltarello_dnr_eco1,hold_slack_ns,0.013735
saltarello_dnr_eco1,period_ns,0.889
saltarello_dnr_eco1,power_mw,81.0903
saltarello_dnr_eco1,setup_slack_ns,0.008256
saltarello_dnr_eco1,synth_cells,44567
saltarello_dnr_eco1,timed_endpoints,34166
saltarello_dnr_eco1,wire_length_um,377044
