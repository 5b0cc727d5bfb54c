name,figure,value
bde-1.0,bench_latency_over_two_lines,27
bde-1.0,bench_pixels_per_cycle,2
bde-1.0,cell_area_um2,287974
bde-1.0,core_area_um2,5.51756e+06
bde-1.0,die_area_um2,5.57308e+06
bde-1.0,excepted_endpoints,1476
bde-1.0,exceptions,12
bde-1.0,hold_slack_ns,0.049725
bde-1.0,max_delays_ns,72.987
bde-1.0,period_ns,12.987
bde-1.0,power_mw,86.7948
bde-1.0,setup_slack_ns,3.42698
bde-1.0,standard_cell_power_mw,29.6033
bde-1.0,synth_cells,25805
bde-1.0,timed_endpoints,18151
bde-1.0,wire_length_um,1.31873e+06
bde-1.1,bench_latency_over_two_lines,27
bde-1.1,bench_pixels_per_cycle,2
bde-1.1,cell_area_um2,274242
bde-1.1,core_area_um2,5.51756e+06
bde-1.1,die_area_um2,5.57308e+06
bde-1.1,excepted_endpoints,1474
bde-1.1,exceptions,12
bde-1.1,hold_slack_ns,0.006143
bde-1.1,max_delays_ns,72.987
bde-1.1,period_ns,12.987
bde-1.1,power_mw,82.2979
bde-1.1,setup_slack_ns,3.31708
bde-1.1,standard_cell_power_mw,25.1074
bde-1.1,synth_cells,25649
bde-1.1,timed_endpoints,18150
bde-1.1,wire_length_um,1.34003e+06
bde-1.2,bench_latency_over_two_lines,27
bde-1.2,bench_pixels_per_cycle,2
bde-1.2,cell_area_um2,279342
bde-1.2,core_area_um2,5.51756e+06
bde-1.2,die_area_um2,5.57308e+06
bde-1.2,excepted_endpoints,1486
bde-1.2,exceptions,12
bde-1.2,hold_slack_ns,0.067808
bde-1.2,max_delays_ns,72.987
bde-1.2,period_ns,12.987
bde-1.2,power_mw,82.3302
bde-1.2,setup_slack_ns,3.31585
bde-1.2,standard_cell_power_mw,25.1396
bde-1.2,synth_cells,25538
bde-1.2,timed_endpoints,18180
bde-1.2,wire_length_um,1.34686e+06
bde-1.3,bench_latency_over_two_lines,27
bde-1.3,bench_pixels_per_cycle,2
bde-1.3,cell_area_um2,280528
bde-1.3,core_area_um2,5.51756e+06
bde-1.3,die_area_um2,5.57308e+06
bde-1.3,excepted_endpoints,1486
bde-1.3,exceptions,12
bde-1.3,hold_slack_ns,0.067782
bde-1.3,max_delays_ns,72.987
bde-1.3,period_ns,12.987
bde-1.3,power_mw,82.3314
bde-1.3,setup_slack_ns,3.31591
bde-1.3,standard_cell_power_mw,25.1409
bde-1.3,synth_cells,25573
bde-1.3,timed_endpoints,18180
bde-1.3,wire_length_um,1.34742e+06
bde-1.5,bench_latency_over_two_lines,27
bde-1.5,bench_pixels_per_cycle,2
bde-1.5,cell_area_um2,280528
bde-1.5,core_area_um2,5.51756e+06
bde-1.5,die_area_um2,5.57308e+06
bde-1.5,excepted_endpoints,1486
bde-1.5,exceptions,12
bde-1.5,hold_slack_ns,0.067782
bde-1.5,max_delays_ns,72.987
bde-1.5,period_ns,12.987
bde-1.5,power_mw,82.3333
bde-1.5,setup_slack_ns,3.31591
bde-1.5,standard_cell_power_mw,25.1428
bde-1.5,synth_cells,25650
bde-1.5,timed_endpoints,18180
bde-1.5,wire_length_um,1.34815e+06
bde-1.6,bench_latency_over_two_lines,27
bde-1.6,bench_pixels_per_cycle,2
bde-1.6,cell_area_um2,274267
bde-1.6,core_area_um2,5.51756e+06
bde-1.6,die_area_um2,5.57308e+06
bde-1.6,excepted_endpoints,1508
bde-1.6,exceptions,12
bde-1.6,hold_slack_ns,0.021273
bde-1.6,max_delays_ns,72.987
bde-1.6,period_ns,12.987
bde-1.6,power_mw,82.2353
bde-1.6,setup_slack_ns,2.98913
bde-1.6,standard_cell_power_mw,25.0441
bde-1.6,synth_cells,25746
bde-1.6,timed_endpoints,18218
bde-1.6,wire_length_um,1.34485e+06
bde_eco-1.0,bench_latency_over_two_lines,27
bde_eco-1.0,bench_pixels_per_cycle,2
bde_eco-1.0,cell_area_um2,287974
bde_eco-1.0,core_area_um2,5.51756e+06
bde_eco-1.0,die_area_um2,5.57308e+06
bde_eco-1.0,excepted_endpoints,1476
bde_eco-1.0,exceptions,12
bde_eco-1.0,hold_slack_ns,0.049725
bde_eco-1.0,max_delays_ns,72.5
bde_eco-1.0,period_ns,12.5
bde_eco-1.0,power_mw,88.5916
bde_eco-1.0,setup_slack_ns,3.17374
bde_eco-1.0,standard_cell_power_mw,30.7345
bde_eco-1.0,synth_cells,25805
bde_eco-1.0,timed_endpoints,18151
bde_eco-1.0,wire_length_um,1.31873e+06
bde_eco-1.1,bench_latency_over_two_lines,27
bde_eco-1.1,bench_pixels_per_cycle,2
bde_eco-1.1,cell_area_um2,274242
bde_eco-1.1,core_area_um2,5.51756e+06
bde_eco-1.1,die_area_um2,5.57308e+06
bde_eco-1.1,excepted_endpoints,1474
bde_eco-1.1,exceptions,12
bde_eco-1.1,hold_slack_ns,0.006143
bde_eco-1.1,max_delays_ns,72.5
bde_eco-1.1,period_ns,12.5
bde_eco-1.1,power_mw,83.9248
bde_eco-1.1,setup_slack_ns,2.83008
bde_eco-1.1,standard_cell_power_mw,26.0687
bde_eco-1.1,synth_cells,25649
bde_eco-1.1,timed_endpoints,18150
bde_eco-1.1,wire_length_um,1.34003e+06
bde_eco-1.2,bench_latency_over_two_lines,27
bde_eco-1.2,bench_pixels_per_cycle,2
bde_eco-1.2,cell_area_um2,279342
bde_eco-1.2,core_area_um2,5.51756e+06
bde_eco-1.2,die_area_um2,5.57308e+06
bde_eco-1.2,excepted_endpoints,1486
bde_eco-1.2,exceptions,12
bde_eco-1.2,hold_slack_ns,0.067808
bde_eco-1.2,max_delays_ns,72.5
bde_eco-1.2,period_ns,12.5
bde_eco-1.2,power_mw,83.9581
bde_eco-1.2,setup_slack_ns,2.82885
bde_eco-1.2,standard_cell_power_mw,26.102
bde_eco-1.2,synth_cells,25538
bde_eco-1.2,timed_endpoints,18180
bde_eco-1.2,wire_length_um,1.34686e+06
bde_eco-1.3,bench_latency_over_two_lines,27
bde_eco-1.3,bench_pixels_per_cycle,2
bde_eco-1.3,cell_area_um2,280528
bde_eco-1.3,core_area_um2,5.51756e+06
bde_eco-1.3,die_area_um2,5.57308e+06
bde_eco-1.3,excepted_endpoints,1486
bde_eco-1.3,exceptions,12
bde_eco-1.3,hold_slack_ns,0.067782
bde_eco-1.3,max_delays_ns,72.5
bde_eco-1.3,period_ns,12.5
bde_eco-1.3,power_mw,83.9594
bde_eco-1.3,setup_slack_ns,2.82891
bde_eco-1.3,standard_cell_power_mw,26.1033
bde_eco-1.3,synth_cells,25573
bde_eco-1.3,timed_endpoints,18180
bde_eco-1.3,wire_length_um,1.34742e+06
bde_eco-1.5,bench_latency_over_two_lines,27
bde_eco-1.5,bench_pixels_per_cycle,2
bde_eco-1.5,cell_area_um2,280528
bde_eco-1.5,core_area_um2,5.51756e+06
bde_eco-1.5,die_area_um2,5.57308e+06
bde_eco-1.5,excepted_endpoints,1486
bde_eco-1.5,exceptions,12
bde_eco-1.5,hold_slack_ns,0.067782
bde_eco-1.5,max_delays_ns,72.5
bde_eco-1.5,period_ns,12.5
bde_eco-1.5,power_mw,83.9614
bde_eco-1.5,setup_slack_ns,2.82891
bde_eco-1.5,standard_cell_power_mw,26.1052
bde_eco-1.5,synth_cells,25650
bde_eco-1.5,timed_endpoints,18180
bde_eco-1.5,wire_length_um,1.34815e+06
bde_eco-1.6,bench_latency_over_two_lines,27
bde_eco-1.6,bench_pixels_per_cycle,2
bde_eco-1.6,cell_area_um2,274560
bde_eco-1.6,core_area_um2,5.51756e+06
bde_eco-1.6,die_area_um2,5.57308e+06
bde_eco-1.6,excepted_endpoints,1508
bde_eco-1.6,exceptions,12
bde_eco-1.6,hold_slack_ns,0.023602
bde_eco-1.6,max_delays_ns,72.5
bde_eco-1.6,period_ns,12.5
bde_eco-1.6,power_mw,83.8686
bde_eco-1.6,setup_slack_ns,2.4841
bde_eco-1.6,standard_cell_power_mw,26.0116
bde_eco-1.6,synth_cells,25746
bde_eco-1.6,timed_endpoints,18218
bde_eco-1.6,wire_length_um,1.34497e+06
bde_fast-1.4,bench_latency_over_two_lines,27
bde_fast-1.4,bench_pixels_per_cycle,2
bde_fast-1.4,cell_area_um2,280528
bde_fast-1.4,core_area_um2,5.51756e+06
bde_fast-1.4,die_area_um2,5.57308e+06
bde_fast-1.4,excepted_endpoints,1486
bde_fast-1.4,exceptions,12
bde_fast-1.4,hold_slack_ns,0.067782
bde_fast-1.4,max_delays_ns,70
bde_fast-1.4,period_ns,10
bde_fast-1.4,power_mw,104.791
bde_fast-1.4,setup_slack_ns,0.328914
bde_fast-1.4,standard_cell_power_mw,32.5066
bde_fast-1.4,synth_cells,25573
bde_fast-1.4,timed_endpoints,18180
bde_fast-1.4,wire_length_um,1.34742e+06
bde_fast-1.5,bench_latency_over_two_lines,27
bde_fast-1.5,bench_pixels_per_cycle,2
bde_fast-1.5,cell_area_um2,280528
bde_fast-1.5,core_area_um2,5.51756e+06
bde_fast-1.5,die_area_um2,5.57308e+06
bde_fast-1.5,excepted_endpoints,1486
bde_fast-1.5,exceptions,12
bde_fast-1.5,hold_slack_ns,0.067782
bde_fast-1.5,max_delays_ns,70
bde_fast-1.5,period_ns,10
bde_fast-1.5,power_mw,104.794
bde_fast-1.5,setup_slack_ns,0.328914
bde_fast-1.5,standard_cell_power_mw,32.509
bde_fast-1.5,synth_cells,25650
bde_fast-1.5,timed_endpoints,18180
bde_fast-1.5,wire_length_um,1.34815e+06
bde_fast-1.6,bench_latency_over_two_lines,27
bde_fast-1.6,bench_pixels_per_cycle,2
bde_fast-1.6,cell_area_um2,274563
bde_fast-1.6,core_area_um2,5.51756e+06
bde_fast-1.6,die_area_um2,5.57308e+06
bde_fast-1.6,excepted_endpoints,1508
bde_fast-1.6,exceptions,12
bde_fast-1.6,hold_slack_ns,0.023404
bde_fast-1.6,max_delays_ns,70
bde_fast-1.6,period_ns,10
bde_fast-1.6,power_mw,104.673
bde_fast-1.6,setup_slack_ns,0.09518
bde_fast-1.6,standard_cell_power_mw,32.387
bde_fast-1.6,synth_cells,25746
bde_fast-1.6,timed_endpoints,18218
bde_fast-1.6,wire_length_um,1.34496e+06
