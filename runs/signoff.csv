name,figure,value
grain_analyzer,bench_frame_cycles,8524
grain_analyzer,bench_load_end_ns,141761
grain_analyzer,bench_load_start_ns,82030.1
grain_analyzer,bench_stall_end_ns,558041
grain_analyzer,bench_stall_start_ns,533042
grain_analyzer,cell_area_um2,837846
grain_analyzer,core_area_um2,5.25757e+06
grain_analyzer,die_area_um2,5.35898e+06
grain_analyzer,excepted_endpoints,824
grain_analyzer,exceptions,8
grain_analyzer,hold_slack_ns,0.055089
grain_analyzer,max_delays_ns,28
grain_analyzer,period_ns,8.333
grain_analyzer,power_mw,86.9092
grain_analyzer,setup_slack_ns,0.217634
grain_analyzer,synth_cells,38243
grain_analyzer,timed_endpoints,28099
grain_analyzer,wire_length_um,3.90186e+06
moment_tile,bench_frame_cycles,8524
moment_tile,bench_load_end_ns,141761
moment_tile,bench_load_start_ns,82030.1
moment_tile,bench_stall_end_ns,558041
moment_tile,bench_stall_start_ns,533042
moment_tile,cell_area_um2,366208
moment_tile,core_area_um2,541860
moment_tile,die_area_um2,564159
moment_tile,excepted_endpoints,0
moment_tile,exceptions,4
moment_tile,hold_slack_ns,0.054305
moment_tile,period_ns,8.333
moment_tile,power_mw,9.71407
moment_tile,setup_slack_ns,0.291317
moment_tile,synth_cells,14438
moment_tile,timed_endpoints,20178
moment_tile,wire_length_um,910016
