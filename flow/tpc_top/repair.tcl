# Setup and hold repair at SS and FF

# Setup first, then hold with a little setup kept in hand, then setup
# again on what the hold buffers took.
run_hook top_repair
source $flow_dir/tpc_top/input_hold.tcl
add_input_hold_room
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 5 -setup_margin 5
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 5
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
