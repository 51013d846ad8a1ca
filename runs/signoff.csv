name,figure,value
dxb,bench_cycles,3060
dxb,bench_route_samples_per_composite,56
dxb,bench_virus_end_ns,2829
dxb,bench_virus_start_ns,1020
dxb,cell_area_um2,1710.67
dxb,core_area_um2,54400.9
dxb,die_area_um2,55434.3
dxb,excepted_endpoints,16
dxb,exceptions,11
dxb,hold_slack_ns,0.011055
dxb,max_delays_ns,0.941176
dxb,period_ns,0.941176
dxb,power_mw,97.872
dxb,setup_slack_ns,0.034394
dxb,synth_cells,6757
dxb,timed_endpoints,19205
dxb,wire_length_um,131967
dxb_c,bench_cycles,3060
dxb_c,bench_route_samples_per_composite,56
dxb_c,bench_virus_end_ns,2829
dxb_c,bench_virus_start_ns,1020
dxb_c,cell_area_um2,1874.58
dxb_c,core_area_um2,43588.1
dxb_c,die_area_um2,44069.5
dxb_c,excepted_endpoints,16
dxb_c,exceptions,11
dxb_c,hold_slack_ns,0.012391
dxb_c,max_delays_ns,0.941176
dxb_c,period_ns,0.941176
dxb_c,power_mw,98.6916
dxb_c,setup_slack_ns,0.023577
dxb_c,synth_cells,6755
dxb_c,timed_endpoints,19201
dxb_c,wire_length_um,146065
dxb_g2,bench_cycles,3060
dxb_g2,bench_route_samples_per_composite,56
dxb_g2,bench_virus_end_ns,2505
dxb_g2,bench_virus_start_ns,903
dxb_g2,cell_area_um2,1760.35
dxb_g2,core_area_um2,56011.8
dxb_g2,die_area_um2,57503.5
dxb_g2,excepted_endpoints,16
dxb_g2,exceptions,11
dxb_g2,hold_slack_ns,0.010813
dxb_g2,max_delays_ns,0.833333
dxb_g2,period_ns,0.833333
dxb_g2,power_mw,111.6
dxb_g2,setup_slack_ns,0.030324
dxb_g2,synth_cells,7139
dxb_g2,timed_endpoints,19201
dxb_g2,wire_length_um,136771
dxb_lr,bench_cycles,3060
dxb_lr,bench_route_samples_per_composite,56
dxb_lr,bench_virus_end_ns,2829
dxb_lr,bench_virus_start_ns,1020
dxb_lr,cell_area_um2,2172.59
dxb_lr,core_area_um2,91382.6
dxb_lr,die_area_um2,92941.8
dxb_lr,excepted_endpoints,16
dxb_lr,exceptions,11
dxb_lr,hold_slack_ns,0.01101
dxb_lr,max_delays_ns,0.941176
dxb_lr,period_ns,0.941176
dxb_lr,power_mw,132.807
dxb_lr,setup_slack_ns,0.001648
dxb_lr,synth_cells,7332
dxb_lr,timed_endpoints,21450
dxb_lr,wire_length_um,224775
dxb_slice,bench_cycles,3060
dxb_slice,bench_route_samples_per_composite,56
dxb_slice,bench_virus_end_ns,2829
dxb_slice,bench_virus_start_ns,1020
dxb_slice,cell_area_um2,3550.45
dxb_slice,core_area_um2,7779.89
dxb_slice,die_area_um2,7983.42
dxb_slice,excepted_endpoints,0
dxb_slice,exceptions,4
dxb_slice,hold_slack_ns,0.009634
dxb_slice,period_ns,0.941176
dxb_slice,power_mw,18.1383
dxb_slice,setup_slack_ns,0.025327
dxb_slice,synth_cells,20121
dxb_slice,timed_endpoints,29569
dxb_slice,wire_length_um,114793
dxb_slice_c,bench_cycles,3060
dxb_slice_c,bench_route_samples_per_composite,56
dxb_slice_c,bench_virus_end_ns,2829
dxb_slice_c,bench_virus_start_ns,1020
dxb_slice_c,cell_area_um2,3546.82
dxb_slice_c,core_area_um2,5884.6
dxb_slice_c,die_area_um2,6127.24
dxb_slice_c,excepted_endpoints,0
dxb_slice_c,exceptions,4
dxb_slice_c,hold_slack_ns,0.007171
dxb_slice_c,period_ns,0.941176
dxb_slice_c,power_mw,18.2502
dxb_slice_c,setup_slack_ns,0.034284
dxb_slice_c,synth_cells,20121
dxb_slice_c,timed_endpoints,29569
dxb_slice_c,wire_length_um,104634
dxb_slice_g2,bench_cycles,3060
dxb_slice_g2,bench_route_samples_per_composite,56
dxb_slice_g2,bench_virus_end_ns,2505
dxb_slice_g2,bench_virus_start_ns,903
dxb_slice_g2,cell_area_um2,3734.17
dxb_slice_g2,core_area_um2,8113.48
dxb_slice_g2,die_area_um2,8328.24
dxb_slice_g2,excepted_endpoints,0
dxb_slice_g2,exceptions,4
dxb_slice_g2,hold_slack_ns,0.0108
dxb_slice_g2,period_ns,0.833333
dxb_slice_g2,power_mw,20.6972
dxb_slice_g2,setup_slack_ns,0.028535
dxb_slice_g2,synth_cells,20901
dxb_slice_g2,timed_endpoints,29569
dxb_slice_g2,wire_length_um,115337
