name,figure,value
bde,bench_latency_over_two_lines,27
bde,bench_pixels_per_cycle,2
bde,cell_area_um2,287974
bde,core_area_um2,5.51756e+06
bde,die_area_um2,5.57308e+06
bde,excepted_endpoints,1476
bde,exceptions,12
bde,hold_slack_ns,0.049725
bde,max_delays_ns,72.987
bde,period_ns,12.987
bde,power_mw,86.7948
bde,setup_slack_ns,3.42698
bde,synth_cells,25805
bde,timed_endpoints,18151
bde,wire_length_um,1.31873e+06
bde_eco,bench_latency_over_two_lines,27
bde_eco,bench_pixels_per_cycle,2
bde_eco,cell_area_um2,287974
bde_eco,core_area_um2,5.51756e+06
bde_eco,die_area_um2,5.57308e+06
bde_eco,excepted_endpoints,1476
bde_eco,exceptions,12
bde_eco,hold_slack_ns,0.049725
bde_eco,max_delays_ns,72.5
bde_eco,period_ns,12.5
bde_eco,power_mw,88.5916
bde_eco,setup_slack_ns,3.17374
bde_eco,synth_cells,25805
bde_eco,timed_endpoints,18151
bde_eco,wire_length_um,1.31873e+06
