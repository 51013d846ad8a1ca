name,figure,value
dxb_slice,bench_cycles,3060
dxb_slice,bench_route_samples_per_composite,56
dxb_slice,bench_virus_end_ns,2829
dxb_slice,bench_virus_start_ns,1020
dxb_slice,cell_area_um2,3516.49
dxb_slice,core_area_um2,7779.89
dxb_slice,die_area_um2,7983.42
dxb_slice,excepted_endpoints,0
dxb_slice,exceptions,5
dxb_slice,hold_slack_ns,0.01084
dxb_slice,period_ns,0.941176
dxb_slice,power_mw,18.1304
dxb_slice,setup_slack_ns,0.036996
dxb_slice,synth_cells,20121
dxb_slice,timed_endpoints,29569
dxb_slice,wire_length_um,114160
