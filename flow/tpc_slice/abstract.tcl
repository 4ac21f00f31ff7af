# Slice abstract at one corner

source $::env(FLOW_DIR)/tpc_slice/setup.tcl

# Liberty of this corner alone, since a session with several corners gives
# every view the slow clock-to-output
estimate_parasitics -placement
set view [string tolower $corner]
write_timing_model -library_name tpc_slice_$view $build_dir/tpc_slice_$view.lib
puts "flow: wrote $build_dir/tpc_slice_$view.lib"

# Block every layer that the slice uses, but for its pins
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/tpc_slice.lef
  puts "flow: wrote $build_dir/tpc_slice.lef"
}
