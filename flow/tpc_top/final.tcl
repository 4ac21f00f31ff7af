# Top final database

set ::clock_tree_built 1
source $::env(FLOW_DIR)/tpc_top/setup.tcl

# fill every gap in the rows, then join the fill's rails
# Each threshold flavour has its own implant, so every flavour brings its
# own fill.
filler_placement -prefix FILLER_ {DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement

# functional timing on the ECO's extraction, which fill does not change
source $flow_dir/tpc_top/report.tcl
set_propagated_clock [all_clocks]
foreach scene [string tolower $corners] {
  read_spef -corner $scene $build_dir/5_5_eco_modes.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_path_classes final ss

# database, DEF and netlist where the sign-off reads them
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/tpc_top.odb
write_def $final_dir/tpc_top.def
write_verilog $final_dir/tpc_top.v
puts "flow: wrote $final_dir/tpc_top.odb, .def and .v"
report_stage final/tpc_top
