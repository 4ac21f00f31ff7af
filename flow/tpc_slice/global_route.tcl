# Slice global route, with repair on its wires

source $::env(FLOW_DIR)/tpc_slice/setup.tcl
run_hook global_route

# Leave a share of each layer for the detailed router's pin access and
# vias, the most on M2 where the cell pins are. With 0.5 and 0.3 the
# reorder banks' pin edges overflowed by one or two tracks in single gcells,
# all with free tracks, while the die as a whole used 28% of its tracks.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-M6 0.15
set_macro_extension 2

# route, and stop here if any gcell overflows
global_route -congestion_iterations 100 \
  -congestion_report_file $build_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_paths 5_1_global_route_unrepaired

# repair on the routed estimates, then legalize and update the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
write_stage 5_1_global_route
report_stage 5_1_global_route
report_worst_paths 5_1_global_route
report_clock_tree 5_1_global_route
