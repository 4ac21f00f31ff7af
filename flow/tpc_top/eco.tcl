# Top timing ECO on the routed database

set eco_name 5_3_eco
set eco_start 5_2_route
source $::env(FLOW_DIR)/tpc_top/eco_common.tcl

# Repair only what misses, in rounds, since each detailed route moves the
# extraction a little. Setup keeps 10 ps in hand, since the sign-off's
# extraction read a path 2 ps worse than this one did, and hold repair
# keeps the same 10 ps of setup: with 2 ps, a hold buffer left one
# functional path 0.17 ps short at sign-off (run 041).
source $flow_dir/tpc_top/input_hold.tcl
add_input_hold_room
set repair_options {}
run_hook top_repair
run_hook top_eco
for {set round 1} {$round <= 3} {incr round} {
  if {[sta::worst_slack -max] >= 10 && [sta::worst_slack -min] >= 0} {
    break
  }
  set before [cell_states]
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 5 {*}$repair_options
  repair_timing -hold -hold_margin 6 -setup_margin 10
  if {[route_changes $before] == 0} {
    break
  }
  read_extraction $eco_name
  puts [format "eco: round %d, setup %.1f ps, hold %.1f ps" $round [sta::worst_slack -max] [sta::worst_slack -min]]
}

report_worst_slack -max
report_worst_slack -min
report_path_classes $eco_name ss
check_antennas -report_file $build_dir/${eco_name}_antennas.rpt
write_stage $eco_name
report_stage $eco_name
