name,figure,value
dpa_tile,bench_k100_result_set_cycles,250
dpa_tile,bench_k16_result_set_cycles,166
dpa_tile,bench_k1_result_set_cycles,151
dpa_tile,bench_result_set_cycles,406
dpa_tile,cell_area_um2,3359.14
dpa_tile,core_area_um2,5674.61
dpa_tile,die_area_um2,5838.49
dpa_tile,excepted_endpoints,0
dpa_tile,exceptions,2
dpa_tile,hold_slack_ns,0.005581
dpa_tile,period_ns,0.943
dpa_tile,power_mw,3.77884
dpa_tile,setup_slack_ns,0.073345
dpa_tile,synth_cells,20245
dpa_tile,timed_endpoints,20026
dpa_tile,wire_length_um,88303.8
mirid_dpa,bench_k100_result_set_cycles,250
mirid_dpa,bench_k16_result_set_cycles,166
mirid_dpa,bench_k1_result_set_cycles,151
mirid_dpa,bench_result_set_cycles,406
mirid_dpa,cell_area_um2,1276.52
mirid_dpa,core_area_um2,67970.9
mirid_dpa,die_area_um2,70482.2
mirid_dpa,excepted_endpoints,0
mirid_dpa,exceptions,2
mirid_dpa,hold_slack_ns,0.003815
mirid_dpa,period_ns,0.943
mirid_dpa,power_mw,67.6605
mirid_dpa,setup_slack_ns,0.031951
mirid_dpa,synth_cells,6079
mirid_dpa,timed_endpoints,9352
mirid_dpa,wire_length_um,163842
