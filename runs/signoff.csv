name,figure,value
slice,bench_cycles,11736
slice,bench_probe_tuples_per_cycle,7.301
slice,cell_area_um2,6006.52
slice,core_area_um2,21760.4
slice,die_area_um2,22674.8
slice,excepted_endpoints,0
slice,exceptions,1
slice,hold_slack_ns,0.010377
slice,period_ns,0.714
slice,power_mw,175.942
slice,setup_slack_ns,0.014674
slice,synth_cells,32194
slice,timed_endpoints,54660
slice,wire_length_um,270247
