name,figure,value
sru,bench_coefficients_per_us,250
sru,cell_area_um2,3838.48
sru,core_area_um2,49390.5
sru,die_area_um2,49390.5
sru,excepted_endpoints,332
sru,exceptions,14
sru,hold_slack_ns,0.018799
sru,max_delays_ns,1
sru,period_ns,1
sru,power_mw,69.4617
sru,setup_slack_ns,0.041143
sru,synth_cells,15009
sru,timed_endpoints,21926
sru,wire_length_um,256810
sru_tile,bench_coefficients_per_us,250
sru_tile,cell_area_um2,1522.36
sru_tile,core_area_um2,2341.64
sru_tile,die_area_um2,2341.64
sru_tile,excepted_endpoints,0
sru_tile,exceptions,2
sru_tile,hold_slack_ns,0.009915
sru_tile,period_ns,1
sru_tile,power_mw,1.75748
sru_tile,setup_slack_ns,0.034973
sru_tile,synth_cells,9087
sru_tile,timed_endpoints,4662
sru_tile,wire_length_um,46081.6
