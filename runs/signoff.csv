name,figure,value
vrd,bench_classify_cycles,2093
vrd,bench_descriptor_cycles,2698
vrd,bench_stripes_descriptor_cycles,14452
vrd,cell_area_um2,8206.46
vrd,core_area_um2,55081.9
vrd,die_area_um2,57170
vrd,excepted_endpoints,276
vrd,exceptions,11
vrd,hold_slack_ns,0.01172
vrd,max_delays_ns,18.952
vrd,period_ns,0.952
vrd,power_mw,47.4028
vrd,setup_slack_ns,0.081218
vrd,synth_cells,44395
vrd,timed_endpoints,62659
vrd,wire_length_um,649847
vrd_1200,bench_classify_cycles,2093
vrd_1200,bench_descriptor_cycles,2698
vrd_1200,bench_stripes_descriptor_cycles,14452
vrd_1200,cell_area_um2,8437.88
vrd_1200,core_area_um2,55081.9
vrd_1200,die_area_um2,57170
vrd_1200,excepted_endpoints,276
vrd_1200,exceptions,11
vrd_1200,hold_slack_ns,0.011761
vrd_1200,max_delays_ns,18.833
vrd_1200,period_ns,0.833
vrd_1200,power_mw,50.4209
vrd_1200,setup_slack_ns,0.010491
vrd_1200,synth_cells,45883
vrd_1200,timed_endpoints,62659
vrd_1200,wire_length_um,625957
vrd_eco,bench_classify_cycles,2093
vrd_eco,bench_descriptor_cycles,2698
vrd_eco,bench_stripes_descriptor_cycles,14452
vrd_eco,cell_area_um2,7859.32
vrd_eco,core_area_um2,55081.9
vrd_eco,die_area_um2,57170
vrd_eco,excepted_endpoints,274
vrd_eco,exceptions,10
vrd_eco,hold_slack_ns,0.017622
vrd_eco,max_delays_ns,18.952
vrd_eco,period_ns,0.952
vrd_eco,power_mw,46.3502
vrd_eco,setup_slack_ns,0.071209
vrd_eco,synth_cells,44192
vrd_eco,timed_endpoints,47850
vrd_eco,wire_length_um,584860
