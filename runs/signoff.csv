name,figure,value
kanoite_plane,bench_cells_per_kcycle,1000
kanoite_plane,bench_cycles,4475
kanoite_plane,cell_area_um2,1947.1
kanoite_plane,core_area_um2,8886.83
kanoite_plane,die_area_um2,8942.4
kanoite_plane,excepted_endpoints,0
kanoite_plane,exceptions,2
kanoite_plane,hold_slack_ns,0.013636
kanoite_plane,period_ns,0.8888
kanoite_plane,power_mw,83.1105
kanoite_plane,setup_slack_ns,0.021304
kanoite_plane,synth_cells,9307
kanoite_plane,timed_endpoints,13390
kanoite_plane,wire_length_um,132055
kanoite_plane_1200,bench_cells_per_kcycle,1000
kanoite_plane_1200,bench_cycles,4475
kanoite_plane_1200,cell_area_um2,1957.45
kanoite_plane_1200,core_area_um2,8886.83
kanoite_plane_1200,die_area_um2,8942.4
kanoite_plane_1200,excepted_endpoints,0
kanoite_plane_1200,exceptions,2
kanoite_plane_1200,hold_slack_ns,0.01219
kanoite_plane_1200,period_ns,0.8333
kanoite_plane_1200,power_mw,88.5613
kanoite_plane_1200,setup_slack_ns,0.077281
kanoite_plane_1200,synth_cells,9383
kanoite_plane_1200,timed_endpoints,13486
kanoite_plane_1200,wire_length_um,130362
kanoite_plane_eco,bench_cells_per_kcycle,1000
kanoite_plane_eco,bench_cycles,4475
kanoite_plane_eco,cell_area_um2,1962.48
kanoite_plane_eco,core_area_um2,8886.83
kanoite_plane_eco,die_area_um2,8942.4
kanoite_plane_eco,excepted_endpoints,0
kanoite_plane_eco,exceptions,2
kanoite_plane_eco,hold_slack_ns,0.013636
kanoite_plane_eco,period_ns,0.8888
kanoite_plane_eco,power_mw,83.1641
kanoite_plane_eco,setup_slack_ns,0.019727
kanoite_plane_eco,synth_cells,9382
kanoite_plane_eco,timed_endpoints,13486
kanoite_plane_eco,wire_length_um,133681
kanoite_spr,bench_cells_per_kcycle,1000
kanoite_spr,bench_cycles,4475
kanoite_spr,cell_area_um2,6715.96
kanoite_spr,core_area_um2,49442.9
kanoite_spr,die_area_um2,49612.8
kanoite_spr,excepted_endpoints,8
kanoite_spr,exceptions,4
kanoite_spr,hold_slack_ns,0.005889
kanoite_spr,max_delays_ns,0.8888
kanoite_spr,period_ns,0.8888
kanoite_spr,power_mw,364.271
kanoite_spr,setup_slack_ns,0.036623
kanoite_spr,synth_cells,24388
kanoite_spr,timed_endpoints,48928
kanoite_spr,wire_length_um,303083
kanoite_spr_1200,bench_cells_per_kcycle,1000
kanoite_spr_1200,bench_cycles,4475
kanoite_spr_1200,cell_area_um2,6199.55
kanoite_spr_1200,core_area_um2,49442.9
kanoite_spr_1200,die_area_um2,49612.8
kanoite_spr_1200,excepted_endpoints,8
kanoite_spr_1200,exceptions,4
kanoite_spr_1200,hold_slack_ns,0.008584
kanoite_spr_1200,max_delays_ns,0.8333
kanoite_spr_1200,period_ns,0.8333
kanoite_spr_1200,power_mw,385.883
kanoite_spr_1200,setup_slack_ns,0.037373
kanoite_spr_1200,synth_cells,24631
kanoite_spr_1200,timed_endpoints,48928
kanoite_spr_1200,wire_length_um,302707
kanoite_spr_eco,bench_cells_per_kcycle,1000
kanoite_spr_eco,bench_cycles,4475
kanoite_spr_eco,cell_area_um2,6715.96
kanoite_spr_eco,core_area_um2,49442.9
kanoite_spr_eco,die_area_um2,49612.8
kanoite_spr_eco,excepted_endpoints,8
kanoite_spr_eco,exceptions,4
kanoite_spr_eco,hold_slack_ns,0.005889
kanoite_spr_eco,max_delays_ns,0.8888
kanoite_spr_eco,period_ns,0.8888
kanoite_spr_eco,power_mw,364.485
kanoite_spr_eco,setup_slack_ns,0.036623
kanoite_spr_eco,synth_cells,24388
kanoite_spr_eco,timed_endpoints,48928
kanoite_spr_eco,wire_length_um,303083
