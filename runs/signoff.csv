name,figure,value
dpa_tile_1060,bench_k100_result_set_cycles,250
dpa_tile_1060,bench_k16_result_set_cycles,166
dpa_tile_1060,bench_k1_result_set_cycles,151
dpa_tile_1060,bench_result_set_cycles,406
dpa_tile_1060,cell_area_um2,3407.99
dpa_tile_1060,core_area_um2,5674.61
dpa_tile_1060,die_area_um2,5838.49
dpa_tile_1060,excepted_endpoints,0
dpa_tile_1060,exceptions,1
dpa_tile_1060,hold_slack_ns,0.00559
dpa_tile_1060,period_ns,0.943
dpa_tile_1060,power_mw,3.80986
dpa_tile_1060,setup_slack_ns,0.117823
dpa_tile_1060,synth_cells,20245
dpa_tile_1060,timed_endpoints,25017
dpa_tile_1060,wire_length_um,99686.1
dpa_tile_1120,bench_k100_result_set_cycles,250
dpa_tile_1120,bench_k16_result_set_cycles,166
dpa_tile_1120,bench_k1_result_set_cycles,151
dpa_tile_1120,bench_result_set_cycles,406
dpa_tile_1120,cell_area_um2,3407.99
dpa_tile_1120,core_area_um2,5674.61
dpa_tile_1120,die_area_um2,5838.49
dpa_tile_1120,excepted_endpoints,0
dpa_tile_1120,exceptions,1
dpa_tile_1120,hold_slack_ns,0.00559
dpa_tile_1120,period_ns,0.893
dpa_tile_1120,power_mw,4.01976
dpa_tile_1120,setup_slack_ns,0.067823
dpa_tile_1120,synth_cells,20245
dpa_tile_1120,timed_endpoints,25017
dpa_tile_1120,wire_length_um,99686.1
mirid_dpa_1060,bench_k100_result_set_cycles,250
mirid_dpa_1060,bench_k16_result_set_cycles,166
mirid_dpa_1060,bench_k1_result_set_cycles,151
mirid_dpa_1060,bench_result_set_cycles,406
mirid_dpa_1060,cell_area_um2,1318.1
mirid_dpa_1060,core_area_um2,67970.9
mirid_dpa_1060,die_area_um2,70482.2
mirid_dpa_1060,excepted_endpoints,0
mirid_dpa_1060,exceptions,1
mirid_dpa_1060,hold_slack_ns,0.007172
mirid_dpa_1060,period_ns,0.943
mirid_dpa_1060,power_mw,67.9891
mirid_dpa_1060,setup_slack_ns,0.093173
mirid_dpa_1060,synth_cells,5061
mirid_dpa_1060,timed_endpoints,11100
mirid_dpa_1060,wire_length_um,164226
mirid_dpa_1120,bench_k100_result_set_cycles,250
mirid_dpa_1120,bench_k16_result_set_cycles,166
mirid_dpa_1120,bench_k1_result_set_cycles,151
mirid_dpa_1120,bench_result_set_cycles,406
mirid_dpa_1120,cell_area_um2,1318.1
mirid_dpa_1120,core_area_um2,67970.9
mirid_dpa_1120,die_area_um2,70482.2
mirid_dpa_1120,excepted_endpoints,0
mirid_dpa_1120,exceptions,1
mirid_dpa_1120,hold_slack_ns,0.007172
mirid_dpa_1120,period_ns,0.893
mirid_dpa_1120,power_mw,70.6671
mirid_dpa_1120,setup_slack_ns,0.043173
mirid_dpa_1120,synth_cells,5061
mirid_dpa_1120,timed_endpoints,11100
mirid_dpa_1120,wire_length_um,164226
