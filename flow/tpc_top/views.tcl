# Top hand-off views at one corner

set ::clock_tree_built 1
source $::env(FLOW_DIR)/tpc_top/setup.tcl
set_propagated_clock [all_clocks]

# Liberty of this corner alone, from the extracted wires
extract_rc
write_spef $build_dir/final/tpc_top.spef
read_spef $build_dir/final/tpc_top.spef
write_timing_model -library_name tpc_top_$view $build_dir/final/tpc_top_$view.lib
puts "flow: wrote $build_dir/final/tpc_top_$view.lib"

# one LEF, blocking every layer that the top uses but for its pins
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/final/tpc_top.lef
  puts "flow: wrote $build_dir/final/tpc_top.lef"
}
