name,figure,value
rename_tile,bench_branches_0_renamed_per_cycle,8
rename_tile,bench_branches_1_renamed_per_cycle,8
rename_tile,bench_branches_2_renamed_per_cycle,6.4
rename_tile,bench_branches_3_renamed_per_cycle,8
rename_tile,bench_branches_4_renamed_per_cycle,8
rename_tile,bench_branches_5_renamed_per_cycle,6.4
rename_tile,bench_branches_6_renamed_per_cycle,5.333
rename_tile,bench_branches_7_renamed_per_cycle,4.571
rename_tile,bench_branches_8_renamed_per_cycle,4
rename_tile,bench_cycles,1508
rename_tile,bench_mixed_renamed_per_cycle,8
rename_tile,bench_renamed_per_cycle,8
rename_tile,bench_workload_end_ns,426.972
rename_tile,bench_workload_start_ns,141.372
rename_tile,cell_area_um2,5589.08
rename_tile,core_area_um2,7377.41
rename_tile,die_area_um2,7769.32
rename_tile,excepted_endpoints,1814
rename_tile,exceptions,14
rename_tile,hold_slack_ns,0.008087
rename_tile,max_delays_ns,0.952
rename_tile,period_ns,0.952
rename_tile,power_mw,4.69495
rename_tile,setup_slack_ns,0.029106
rename_tile,synth_cells,27863
rename_tile,timed_endpoints,46878
rename_tile,wire_length_um,265331
rename_tile_vt,bench_branches_0_renamed_per_cycle,8
rename_tile_vt,bench_branches_1_renamed_per_cycle,8
rename_tile_vt,bench_branches_2_renamed_per_cycle,6.4
rename_tile_vt,bench_branches_3_renamed_per_cycle,8
rename_tile_vt,bench_branches_4_renamed_per_cycle,8
rename_tile_vt,bench_branches_5_renamed_per_cycle,6.4
rename_tile_vt,bench_branches_6_renamed_per_cycle,5.333
rename_tile_vt,bench_branches_7_renamed_per_cycle,4.571
rename_tile_vt,bench_branches_8_renamed_per_cycle,4
rename_tile_vt,bench_cycles,1508
rename_tile_vt,bench_dead_mix_end_ns,7387.04
rename_tile_vt,bench_dead_mix_renamed_per_cycle,8
rename_tile_vt,bench_dead_mix_start_ns,7101.44
rename_tile_vt,bench_mixed_renamed_per_cycle,8
rename_tile_vt,bench_renamed_per_cycle,8
rename_tile_vt,bench_workload_end_ns,426.972
rename_tile_vt,bench_workload_start_ns,141.372
rename_tile_vt,cell_area_um2,5589.08
rename_tile_vt,core_area_um2,7377.41
rename_tile_vt,die_area_um2,7769.32
rename_tile_vt,excepted_endpoints,1814
rename_tile_vt,exceptions,14
rename_tile_vt,hold_slack_ns,0.008087
rename_tile_vt,max_delays_ns,0.952
rename_tile_vt,period_ns,0.952
rename_tile_vt,power_mw,4.66026
rename_tile_vt,setup_slack_ns,0.029202
rename_tile_vt,synth_cells,27863
rename_tile_vt,timed_endpoints,46878
rename_tile_vt,wire_length_um,265331
rename_top,bench_branches_0_renamed_per_cycle,8
rename_top,bench_branches_1_renamed_per_cycle,8
rename_top,bench_branches_2_renamed_per_cycle,6.4
rename_top,bench_branches_3_renamed_per_cycle,8
rename_top,bench_branches_4_renamed_per_cycle,8
rename_top,bench_branches_5_renamed_per_cycle,6.4
rename_top,bench_branches_6_renamed_per_cycle,5.333
rename_top,bench_branches_7_renamed_per_cycle,4.571
rename_top,bench_branches_8_renamed_per_cycle,4
rename_top,bench_cycles,1508
rename_top,bench_mixed_renamed_per_cycle,8
rename_top,bench_renamed_per_cycle,8
rename_top,bench_workload_end_ns,426.972
rename_top,bench_workload_start_ns,141.372
rename_top,cell_area_um2,10175.9
rename_top,core_area_um2,43786
rename_top,die_area_um2,117455
rename_top,excepted_endpoints,5182
rename_top,exceptions,25
rename_top,hold_slack_ns,0.004418
rename_top,max_delays_ns,19.202
rename_top,period_ns,0.952
rename_top,power_mw,44.5433
rename_top,setup_slack_ns,0.017818
rename_top,synth_cells,41957
rename_top,timed_endpoints,80544
rename_top,wire_length_um,1.23333e+06
rename_top_eco,bench_branches_0_renamed_per_cycle,8
rename_top_eco,bench_branches_1_renamed_per_cycle,8
rename_top_eco,bench_branches_2_renamed_per_cycle,6.4
rename_top_eco,bench_branches_3_renamed_per_cycle,8
rename_top_eco,bench_branches_4_renamed_per_cycle,8
rename_top_eco,bench_branches_5_renamed_per_cycle,6.4
rename_top_eco,bench_branches_6_renamed_per_cycle,5.333
rename_top_eco,bench_branches_7_renamed_per_cycle,4.571
rename_top_eco,bench_branches_8_renamed_per_cycle,4
rename_top_eco,bench_cycles,1508
rename_top_eco,bench_dead_mix_end_ns,7387.04
rename_top_eco,bench_dead_mix_renamed_per_cycle,8
rename_top_eco,bench_dead_mix_start_ns,7101.44
rename_top_eco,bench_mixed_renamed_per_cycle,8
rename_top_eco,bench_renamed_per_cycle,8
rename_top_eco,bench_workload_end_ns,426.972
rename_top_eco,bench_workload_start_ns,141.372
rename_top_eco,cell_area_um2,10176.2
rename_top_eco,core_area_um2,43786
rename_top_eco,die_area_um2,117455
rename_top_eco,excepted_endpoints,5182
rename_top_eco,exceptions,25
rename_top_eco,hold_slack_ns,0.004417
rename_top_eco,max_delays_ns,19.202
rename_top_eco,period_ns,0.952
rename_top_eco,power_mw,44.5433
rename_top_eco,setup_slack_ns,0.017559
rename_top_eco,synth_cells,41847
rename_top_eco,timed_endpoints,80544
rename_top_eco,wire_length_um,1.23346e+06
rename_top_test_mode,bench_branches_0_renamed_per_cycle,8
rename_top_test_mode,bench_branches_1_renamed_per_cycle,8
rename_top_test_mode,bench_branches_2_renamed_per_cycle,6.4
rename_top_test_mode,bench_branches_3_renamed_per_cycle,8
rename_top_test_mode,bench_branches_4_renamed_per_cycle,8
rename_top_test_mode,bench_branches_5_renamed_per_cycle,6.4
rename_top_test_mode,bench_branches_6_renamed_per_cycle,5.333
rename_top_test_mode,bench_branches_7_renamed_per_cycle,4.571
rename_top_test_mode,bench_branches_8_renamed_per_cycle,4
rename_top_test_mode,bench_cycles,1508
rename_top_test_mode,bench_dead_mix_end_ns,7387.04
rename_top_test_mode,bench_dead_mix_renamed_per_cycle,8
rename_top_test_mode,bench_dead_mix_start_ns,7101.44
rename_top_test_mode,bench_mixed_renamed_per_cycle,8
rename_top_test_mode,bench_renamed_per_cycle,8
rename_top_test_mode,bench_workload_end_ns,426.972
rename_top_test_mode,bench_workload_start_ns,141.372
rename_top_test_mode,cell_area_um2,10176.8
rename_top_test_mode,core_area_um2,43786
rename_top_test_mode,die_area_um2,117455
rename_top_test_mode,excepted_endpoints,5182
rename_top_test_mode,exceptions,25
rename_top_test_mode,hold_slack_ns,0.004415
rename_top_test_mode,max_delays_ns,19.202
rename_top_test_mode,period_ns,0.952
rename_top_test_mode,power_mw,44.0096
rename_top_test_mode,setup_slack_ns,0.017952
rename_top_test_mode,synth_cells,41708
rename_top_test_mode,timed_endpoints,80544
rename_top_test_mode,wire_length_um,1.23357e+06
