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
