# Top global route

set ::clock_tree_built 1
source $::env(FLOW_DIR)/tpc_top/setup.tcl
source $flow_dir/tpc_top/report.tcl
set_propagated_clock [all_clocks]

# Leave a share of M2 and M3 to the cells' own pins, and route the clock
# nets first.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_iterations 50 -congestion_report_file $build_dir/5_1_grt_congestion.rpt -verbose

# timing on the global routes, and repair of what the routes cost
estimate_parasitics -global_routing
report_path_classes 5_1_grt_before_repair ss
run_hook top_repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 5
repair_timing -hold -hold_margin 5 -setup_margin 5
detailed_placement
check_placement
global_route -end_incremental

# The incremental route leaves the repair's nets where they first fit, so
# route every net again with the congestion rounds.
global_route -congestion_iterations 50 -congestion_report_file $build_dir/5_1_grt_congestion_after_repair.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_path_classes 5_1_grt ss

# antennas by the technology's rules, guides for the detailed route
repair_antennas
check_antennas
write_guides $build_dir/5_1_grt.guide
write_stage 5_1_grt
report_stage 5_1_grt
