name,figure,value
grain_analyzer,bench_frame_cycles,8533
grain_analyzer,bench_load_end_ns,141169
grain_analyzer,bench_load_start_ns,81438.4
grain_analyzer,bench_stall_end_ns,275919
grain_analyzer,bench_stall_start_ns,250920
grain_analyzer,cell_area_um2,862480
grain_analyzer,core_area_um2,5.25757e+06
grain_analyzer,die_area_um2,5.35898e+06
grain_analyzer,excepted_endpoints,846
grain_analyzer,exceptions,8
grain_analyzer,hold_slack_ns,0.046663
grain_analyzer,max_delays_ns,28
grain_analyzer,period_ns,8.333
grain_analyzer,power_mw,66.4816
grain_analyzer,setup_slack_ns,0.453832
grain_analyzer,synth_cells,38315
grain_analyzer,timed_endpoints,27961
grain_analyzer,wire_length_um,3.97784e+06
moment_tile,bench_frame_cycles,8533
moment_tile,bench_load_end_ns,141169
moment_tile,bench_load_start_ns,81438.4
moment_tile,bench_stall_end_ns,275919
moment_tile,bench_stall_start_ns,250920
moment_tile,cell_area_um2,365845
moment_tile,core_area_um2,541860
moment_tile,die_area_um2,564159
moment_tile,excepted_endpoints,0
moment_tile,exceptions,4
moment_tile,hold_slack_ns,0.075574
moment_tile,period_ns,8.333
moment_tile,power_mw,8.05236
moment_tile,setup_slack_ns,0.307741
moment_tile,synth_cells,14438
moment_tile,timed_endpoints,20178
moment_tile,wire_length_um,916095
