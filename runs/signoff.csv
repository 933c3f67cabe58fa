name,figure,value
rename_tile,bench_cycles,1508
rename_tile,bench_renamed_per_cycle,8
rename_tile,bench_two_branch_renamed_per_cycle,8
rename_tile,bench_workload_end_ns,426.972
rename_tile,bench_workload_start_ns,141.372
rename_tile,cell_area_um2,5421.46
rename_tile,core_area_um2,7318.07
rename_tile,die_area_um2,7708.34
rename_tile,excepted_endpoints,1814
rename_tile,exceptions,14
rename_tile,hold_slack_ns,0.008705
rename_tile,max_delays_ns,0.952
rename_tile,period_ns,0.952
rename_tile,power_mw,4.7672
rename_tile,setup_slack_ns,0.029946
rename_tile,synth_cells,31183
rename_tile,timed_endpoints,32628
rename_tile,wire_length_um,281772
