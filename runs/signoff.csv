name,figure,value
sru,bench_coefficients_per_us,250
sru,cell_area_um2,3086.95
sru,core_area_um2,49243.5
sru,die_area_um2,49390.5
sru,excepted_endpoints,332
sru,exceptions,14
sru,hold_slack_ns,0.011236
sru,max_delays_ns,1
sru,period_ns,1
sru,power_mw,68.546
sru,setup_slack_ns,0.032112
sru,synth_cells,14990
sru,timed_endpoints,21926
sru,wire_length_um,250180
sru_1100,bench_coefficients_per_us,275
sru_1100,cell_area_um2,3233.54
sru_1100,core_area_um2,49243.5
sru_1100,die_area_um2,49390.5
sru_1100,excepted_endpoints,332
sru_1100,exceptions,14
sru_1100,hold_slack_ns,0.007252
sru_1100,max_delays_ns,0.909
sru_1100,period_ns,0.909
sru_1100,power_mw,74.2599
sru_1100,setup_slack_ns,0.032023
sru_1100,synth_cells,15395
sru_1100,timed_endpoints,22194
sru_1100,wire_length_um,316675
sru_1100_r17,bench_coefficients_per_us,275
sru_1100_r17,cell_area_um2,3233.54
sru_1100_r17,core_area_um2,49243.5
sru_1100_r17,die_area_um2,49390.5
sru_1100_r17,excepted_endpoints,332
sru_1100_r17,exceptions,14
sru_1100_r17,hold_slack_ns,0.007252
sru_1100_r17,max_delays_ns,0.909
sru_1100_r17,period_ns,0.909
sru_1100_r17,power_mw,74.26
sru_1100_r17,setup_slack_ns,0.032239
sru_1100_r17,synth_cells,15350
sru_1100_r17,timed_endpoints,22194
sru_1100_r17,wire_length_um,316791
sru_eco,bench_coefficients_per_us,250
sru_eco,cell_area_um2,3199.67
sru_eco,core_area_um2,49243.5
sru_eco,die_area_um2,49390.5
sru_eco,excepted_endpoints,332
sru_eco,exceptions,14
sru_eco,hold_slack_ns,0.011243
sru_eco,max_delays_ns,1
sru_eco,period_ns,1
sru_eco,power_mw,68.6198
sru_eco,setup_slack_ns,0.051872
sru_eco,synth_cells,15281
sru_eco,timed_endpoints,22194
sru_eco,wire_length_um,258019
sru_r13,bench_coefficients_per_us,250
sru_r13,cell_area_um2,3324.43
sru_r13,core_area_um2,49243.5
sru_r13,die_area_um2,49390.5
sru_r13,excepted_endpoints,332
sru_r13,exceptions,14
sru_r13,hold_slack_ns,0.014129
sru_r13,max_delays_ns,1
sru_r13,period_ns,1
sru_r13,power_mw,69.1206
sru_r13,setup_slack_ns,0.049648
sru_r13,synth_cells,15281
sru_r13,timed_endpoints,22194
sru_r13,wire_length_um,306526
sru_r14,bench_coefficients_per_us,250
sru_r14,cell_area_um2,3178.08
sru_r14,core_area_um2,49243.5
sru_r14,die_area_um2,49390.5
sru_r14,excepted_endpoints,332
sru_r14,exceptions,14
sru_r14,hold_slack_ns,0.007367
sru_r14,max_delays_ns,1
sru_r14,period_ns,1
sru_r14,power_mw,69.0512
sru_r14,setup_slack_ns,0.107972
sru_r14,synth_cells,15281
sru_r14,timed_endpoints,22194
sru_r14,wire_length_um,299973
sru_r15,bench_coefficients_per_us,250
sru_r15,cell_area_um2,3178.08
sru_r15,core_area_um2,49243.5
sru_r15,die_area_um2,49390.5
sru_r15,excepted_endpoints,332
sru_r15,exceptions,14
sru_r15,hold_slack_ns,0.007364
sru_r15,max_delays_ns,1
sru_r15,period_ns,1
sru_r15,power_mw,69.1436
sru_r15,setup_slack_ns,0.106647
sru_r15,synth_cells,15594
sru_r15,timed_endpoints,22194
sru_r15,wire_length_um,300834
sru_r17,bench_coefficients_per_us,250
sru_r17,cell_area_um2,3178.08
sru_r17,core_area_um2,49243.5
sru_r17,die_area_um2,49390.5
sru_r17,excepted_endpoints,332
sru_r17,exceptions,14
sru_r17,hold_slack_ns,0.007365
sru_r17,max_delays_ns,1
sru_r17,period_ns,1
sru_r17,power_mw,69.1437
sru_r17,setup_slack_ns,0.106647
sru_r17,synth_cells,15284
sru_r17,timed_endpoints,22194
sru_r17,wire_length_um,300951
sru_tile,bench_coefficients_per_us,250
sru_tile,cell_area_um2,1512.14
sru_tile,core_area_um2,2323.76
sru_tile,die_area_um2,2341.64
sru_tile,excepted_endpoints,0
sru_tile,exceptions,2
sru_tile,hold_slack_ns,0.009266
sru_tile,period_ns,1
sru_tile,power_mw,1.69651
sru_tile,setup_slack_ns,0.033381
sru_tile,synth_cells,9087
sru_tile,timed_endpoints,4662
sru_tile,wire_length_um,45332.5
sru_tile_1100,bench_coefficients_per_us,275
sru_tile_1100,cell_area_um2,1514.22
sru_tile_1100,core_area_um2,2323.76
sru_tile_1100,die_area_um2,2341.64
sru_tile_1100,excepted_endpoints,0
sru_tile_1100,exceptions,2
sru_tile_1100,hold_slack_ns,0.011582
sru_tile_1100,period_ns,0.909
sru_tile_1100,power_mw,1.7136
sru_tile_1100,setup_slack_ns,0.025792
sru_tile_1100,synth_cells,8848
sru_tile_1100,timed_endpoints,4662
sru_tile_1100,wire_length_um,46507.8
sru_tile_eco,bench_coefficients_per_us,250
sru_tile_eco,cell_area_um2,1530.14
sru_tile_eco,core_area_um2,2323.76
sru_tile_eco,die_area_um2,2341.64
sru_tile_eco,excepted_endpoints,0
sru_tile_eco,exceptions,2
sru_tile_eco,hold_slack_ns,0.009266
sru_tile_eco,period_ns,1
sru_tile_eco,power_mw,1.71525
sru_tile_eco,setup_slack_ns,0.035032
sru_tile_eco,synth_cells,9087
sru_tile_eco,timed_endpoints,4662
sru_tile_eco,wire_length_um,45290.1
