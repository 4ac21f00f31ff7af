# Slice abstract and timing view at one corner, from the final database

source $::env(FLOW_DIR)/tpc_slice/setup.tcl

# Liberty of this corner alone, on the extracted wires, since a session with
# several corners gives every view the slow clock-to-output
set final_dir $build_dir/final
read_spef $final_dir/tpc_slice.spef
set view [string tolower $corner]
write_timing_model -library_name tpc_slice_$view $final_dir/tpc_slice_$view.lib
puts "flow: wrote $final_dir/tpc_slice_$view.lib"
report_clock_tree final/tpc_slice_$view

# Block every layer that the slice uses, but for its pins
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $final_dir/tpc_slice.lef
  puts "flow: wrote $final_dir/tpc_slice.lef"
}
