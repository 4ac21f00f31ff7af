# Top shift-mode hold

set ::clock_tree_built 1
source $::env(FLOW_DIR)/tpc_top/setup.tcl
source $flow_dir/tpc_top/hold_cells.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the fabric tree level with the core's, then cells on the paths between
# them, then legal places for both
balance_test_trees ss
set added [add_hold_cells shift_hold 8 {estimate_parasitics -placement}]
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min
puts "shift hold: [llength $added] $hold_cell cells"

write_stage 4_2_shift_hold
report_stage 4_2_shift_hold
