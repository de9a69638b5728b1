name,figure,value
dispatch,bench_cycles,11736
dispatch,bench_probe_start_ns,5083.68
dispatch,cell_area_um2,22682.1
dispatch,core_area_um2,34572.1
dispatch,die_area_um2,35719.8
dispatch,excepted_endpoints,0
dispatch,exceptions,1
dispatch,hold_slack_ns,0.017294
dispatch,period_ns,0.714
dispatch,power_mw,100.216
dispatch,setup_slack_ns,0.005002
dispatch,synth_cells,119709
dispatch,timed_endpoints,128877
dispatch,wire_length_um,1.3078e+06
engine,bench_cycles,11736
engine,bench_probe_start_ns,5083.68
engine,bench_probe_tuples_per_cycle,4.863
engine,cell_area_um2,12422.1
engine,core_area_um2,188798
engine,die_area_um2,193206
engine,excepted_endpoints,152
engine,exceptions,6
engine,hold_slack_ns,0.005215
engine,max_delays_ns,7
engine,period_ns,0.714
engine,power_mw,845.154
engine,setup_slack_ns,0.007457
engine,synth_cells,49803
engine,timed_endpoints,101475
engine,wire_length_um,1.16105e+06
engine_b0,bench_cycles,11736
engine_b0,bench_probe_start_ns,5083.68
engine_b0,bench_probe_tuples_per_cycle,4.863
engine_b0,cell_area_um2,12302.6
engine_b0,core_area_um2,169560
engine_b0,die_area_um2,173860
engine_b0,excepted_endpoints,152
engine_b0,exceptions,6
engine_b0,hold_slack_ns,0.013061
engine_b0,max_delays_ns,7
engine_b0,period_ns,0.714
engine_b0,power_mw,844.439
engine_b0,setup_slack_ns,0.004856
engine_b0,synth_cells,49803
engine_b0,timed_endpoints,101475
engine_b0,wire_length_um,1.13874e+06
slice,bench_cycles,11736
slice,bench_probe_start_ns,5083.68
slice,cell_area_um2,6055.04
slice,core_area_um2,21760.4
slice,die_area_um2,22674.8
slice,excepted_endpoints,0
slice,exceptions,1
slice,hold_slack_ns,0.009558
slice,period_ns,0.714
slice,power_mw,176.616
slice,setup_slack_ns,0.017272
slice,synth_cells,32194
slice,timed_endpoints,54660
slice,wire_length_um,273896
