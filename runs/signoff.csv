name,figure,value
tpc_slice,bench_cycles,8574
tpc_slice,bench_idle_end_ns,14639
tpc_slice,bench_idle_start_ns,11808.6
tpc_slice,bench_load_end_ns,10667
tpc_slice,bench_load_start_ns,2577.9
tpc_slice,bench_read_beats_per_kcycle,1000
tpc_slice,bench_slice_read_beats_per_kcycle,418
tpc_slice,bench_three_surface_read_beats_per_kcycle,999
tpc_slice,cell_area_um2,5045.48
tpc_slice,core_area_um2,18067.9
tpc_slice,die_area_um2,18653.9
tpc_slice,excepted_endpoints,16
tpc_slice,exceptions,5
tpc_slice,hold_slack_ns,0.010779
tpc_slice,max_delays_ns,1.03
tpc_slice,period_ns,0.943
tpc_slice,power_mw,20.7093
tpc_slice,setup_slack_ns,0.055148
tpc_slice,synth_cells,25369
tpc_slice,timed_endpoints,40695
tpc_slice,wire_length_um,271551
