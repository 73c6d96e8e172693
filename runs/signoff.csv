name,figure,value
dpa_tile_1060,bench_k100_result_set_cycles,250
dpa_tile_1060,bench_k16_result_set_cycles,166
dpa_tile_1060,bench_k1_result_set_cycles,151
dpa_tile_1060,bench_result_set_cycles,406
dpa_tile_1060,cell_area_um2,3365.3
dpa_tile_1060,core_area_um2,5674.61
dpa_tile_1060,die_area_um2,5838.49
dpa_tile_1060,excepted_endpoints,0
dpa_tile_1060,exceptions,1
dpa_tile_1060,hold_slack_ns,0.005836
dpa_tile_1060,period_ns,0.943
dpa_tile_1060,power_mw,3.80121
dpa_tile_1060,setup_slack_ns,0.1115
dpa_tile_1060,synth_cells,20245
dpa_tile_1060,timed_endpoints,25017
dpa_tile_1060,wire_length_um,98505.9
dpa_tile_1120,bench_k100_result_set_cycles,250
dpa_tile_1120,bench_k16_result_set_cycles,166
dpa_tile_1120,bench_k1_result_set_cycles,151
dpa_tile_1120,bench_result_set_cycles,406
dpa_tile_1120,cell_area_um2,3365.3
dpa_tile_1120,core_area_um2,5674.61
dpa_tile_1120,die_area_um2,5838.49
dpa_tile_1120,excepted_endpoints,0
dpa_tile_1120,exceptions,1
dpa_tile_1120,hold_slack_ns,0.005836
dpa_tile_1120,period_ns,0.893
dpa_tile_1120,power_mw,4.01064
dpa_tile_1120,setup_slack_ns,0.0615
dpa_tile_1120,synth_cells,20245
dpa_tile_1120,timed_endpoints,25017
dpa_tile_1120,wire_length_um,98505.9
mirid_dpa_1060,bench_k100_result_set_cycles,250
mirid_dpa_1060,bench_k16_result_set_cycles,166
mirid_dpa_1060,bench_k1_result_set_cycles,151
mirid_dpa_1060,bench_result_set_cycles,406
mirid_dpa_1060,cell_area_um2,1261.14
mirid_dpa_1060,core_area_um2,67970.9
mirid_dpa_1060,die_area_um2,70482.2
mirid_dpa_1060,excepted_endpoints,0
mirid_dpa_1060,exceptions,1
mirid_dpa_1060,hold_slack_ns,0.005883
mirid_dpa_1060,period_ns,0.943
mirid_dpa_1060,power_mw,67.7759
mirid_dpa_1060,setup_slack_ns,0.087213
mirid_dpa_1060,synth_cells,5904
mirid_dpa_1060,timed_endpoints,11104
mirid_dpa_1060,wire_length_um,162605
mirid_dpa_1120,bench_k100_result_set_cycles,250
mirid_dpa_1120,bench_k16_result_set_cycles,166
mirid_dpa_1120,bench_k1_result_set_cycles,151
mirid_dpa_1120,bench_result_set_cycles,406
mirid_dpa_1120,cell_area_um2,1261.14
mirid_dpa_1120,core_area_um2,67970.9
mirid_dpa_1120,die_area_um2,70482.2
mirid_dpa_1120,excepted_endpoints,0
mirid_dpa_1120,exceptions,1
mirid_dpa_1120,hold_slack_ns,0.005883
mirid_dpa_1120,period_ns,0.893
mirid_dpa_1120,power_mw,70.4421
mirid_dpa_1120,setup_slack_ns,0.037213
mirid_dpa_1120,synth_cells,5904
mirid_dpa_1120,timed_endpoints,11104
mirid_dpa_1120,wire_length_um,162605
