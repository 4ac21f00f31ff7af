name,figure,value
tpc_slice,bench_cycles,8574
tpc_slice,bench_idle_end_ns,14829.1
tpc_slice,bench_idle_start_ns,11998.7
tpc_slice,bench_load_end_ns,10857.1
tpc_slice,bench_load_start_ns,2767.9
tpc_slice,bench_read_beats_per_kcycle,1000
tpc_slice,bench_slice_read_beats_per_kcycle,418
tpc_slice,bench_three_surface_read_beats_per_kcycle,999
tpc_slice,cell_area_um2,5003.83
tpc_slice,core_area_um2,18501.8
tpc_slice,die_area_um2,19094.4
tpc_slice,excepted_endpoints,16
tpc_slice,exceptions,5
tpc_slice,hold_slack_ns,0.010976
tpc_slice,max_delays_ns,0.74
tpc_slice,period_ns,0.943
tpc_slice,power_mw,20.3628
tpc_slice,setup_slack_ns,0.009378
tpc_slice,synth_cells,26106
tpc_slice,timed_endpoints,40848
tpc_slice,wire_length_um,278030
tpc_top,bench_cycles,8574
tpc_top,bench_idle_end_ns,14829.1
tpc_top,bench_idle_start_ns,11998.7
tpc_top,bench_load_end_ns,10857.1
tpc_top,bench_load_start_ns,2767.9
tpc_top,bench_read_beats_per_kcycle,1000
tpc_top,bench_slice_read_beats_per_kcycle,418
tpc_top,bench_three_surface_read_beats_per_kcycle,999
tpc_top,cell_area_um2,8423.52
tpc_top,core_area_um2,161662
tpc_top,die_area_um2,165370
tpc_top,excepted_endpoints,370
tpc_top,exceptions,13
tpc_top,hold_slack_ns,0.01445
tpc_top,max_delays_ns,0.943
tpc_top,period_ns,26.04
tpc_top,power_mw,112.246
tpc_top,setup_slack_ns,0.013535
tpc_top,synth_cells,33621
tpc_top,timed_endpoints,46022
tpc_top,wire_length_um,733317
