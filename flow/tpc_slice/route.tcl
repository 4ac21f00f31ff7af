# Slice detailed route, antenna check and fill

source $::env(FLOW_DIR)/tpc_slice/setup.tcl
run_hook route

# route on the global route's guides
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-M6 0.15
detailed_route -output_drc $build_dir/5_route_drc.rpt -verbose 1 -droute_end_iter 64

# antennas, of which the kit's LEF states no rules, so zero is expected
set antenna_violations [check_antennas -report_file $build_dir/5_route_antenna.rpt]
puts "flow: $antenna_violations antenna violations"

# fill every gap in the rows, since the layout deck wants full rows
filler_placement [fill_cells]
global_connect
check_placement
run_hook route_done

write_stage 5_route
report_stage 5_route
