name,figure,value
fbe,bench_elastic_beats_before_stall,423
fbe,bench_elastic_stall_cycles,2739
fbe,bench_full_row_rate,998
fbe,bench_lanes,3
fbe,bench_short_burst_rate,540
fbe,bench_sweep_cycles,259
fbe,cell_area_um2,2.3105e+06
fbe,core_area_um2,5.68069e+06
fbe,die_area_um2,5.77614e+06
fbe,excepted_endpoints,354
fbe,exceptions,16
fbe,hold_slack_ns,0.125842
fbe,max_delays_ns,6
fbe,period_ns,6.666
fbe,power_mw,60.9121
fbe,setup_slack_ns,0.083496
fbe,short_burst_rate_per_lane,180
fbe,synth_cells,101607
fbe,timed_endpoints,80972
fbe,wire_length_um,1.00945e+07
fbe_2to1,bench_elastic_beats_before_stall,423
fbe_2to1,bench_elastic_stall_cycles,2739
fbe_2to1,bench_full_row_rate,998
fbe_2to1,bench_lanes,3
fbe_2to1,bench_short_burst_rate,540
fbe_2to1,bench_sweep_cycles,259
fbe_2to1,cell_area_um2,2.27477e+06
fbe_2to1,core_area_um2,5.6672e+06
fbe_2to1,die_area_um2,5.75072e+06
fbe_2to1,excepted_endpoints,354
fbe_2to1,exceptions,16
fbe_2to1,hold_slack_ns,0.128526
fbe_2to1,max_delays_ns,6
fbe_2to1,period_ns,6.666
fbe_2to1,power_mw,61.2821
fbe_2to1,setup_slack_ns,0.089217
fbe_2to1,short_burst_rate_per_lane,180
fbe_2to1,synth_cells,101607
fbe_2to1,timed_endpoints,80972
fbe_2to1,wire_length_um,9.99804e+06
fbe_metal_eco,bench_elastic_beats_before_stall,423
fbe_metal_eco,bench_elastic_stall_cycles,2739
fbe_metal_eco,bench_full_row_rate,998
fbe_metal_eco,bench_lanes,3
fbe_metal_eco,bench_short_burst_rate,540
fbe_metal_eco,bench_sweep_cycles,259
fbe_metal_eco,cell_area_um2,2.27168e+06
fbe_metal_eco,core_area_um2,5.71993e+06
fbe_metal_eco,die_area_um2,5.81572e+06
fbe_metal_eco,excepted_endpoints,348
fbe_metal_eco,exceptions,16
fbe_metal_eco,hold_slack_ns,0.116413
fbe_metal_eco,max_delays_ns,6
fbe_metal_eco,period_ns,6.666
fbe_metal_eco,power_mw,60.2277
fbe_metal_eco,setup_slack_ns,0.10583
fbe_metal_eco,short_burst_rate_per_lane,180
fbe_metal_eco,synth_cells,101477
fbe_metal_eco,timed_endpoints,80868
fbe_metal_eco,wire_length_um,9.6302e+06
