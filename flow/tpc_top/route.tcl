# Top detailed route

set ::clock_tree_built 1
source $::env(FLOW_DIR)/tpc_top/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

read_guides $build_dir/5_1_grt.guide
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build_dir/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# antennas after the wires are drawn
check_antennas -report_file $build_dir/5_2_route_antennas.rpt

write_stage 5_2_route
report_stage 5_2_route
