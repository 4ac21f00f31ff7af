# Slice final database, DEF, netlist and parasitics

source $::env(FLOW_DIR)/tpc_slice/setup.tcl
run_hook final

set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/tpc_slice.odb
write_def $final_dir/tpc_slice.def
write_verilog $final_dir/tpc_slice.v
puts "flow: wrote $final_dir/tpc_slice.odb, .def and .v"

# one set of extraction rules serves every corner of the kit
extract_rc
write_spef $final_dir/tpc_slice.spef
puts "flow: wrote $final_dir/tpc_slice.spef"

read_spef $final_dir/tpc_slice.spef
report_worst_paths final/tpc_slice
report_clock_tree final/tpc_slice
