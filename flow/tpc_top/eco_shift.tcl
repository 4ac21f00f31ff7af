# Top ECO for hold in shift mode

# The functional ECO leaves the paths between the trees as the shift-hold
# stage padded them, with its changes to their wires and cells. Timed under
# the shift constraints alone, those that miss again get more cells, which
# no functional path shares.
set eco_name 5_4_eco_shift
set eco_start 5_3_eco
source $::env(FLOW_DIR)/tpc_top/eco_common.tcl
source $flow_dir/tpc_top/hold_cells.tcl

set before [cell_states]
set added [add_hold_cells eco_shift_hold 4 {estimate_parasitics -placement}]
puts "eco: [llength $added] $hold_cell cells"

# The cells load the scan enable's tree, whose slew then stood 8 ps over
# the limit at a few scan inputs, so the tree is repaired again.
repair_design
if {[route_changes $before] > 0} {
  read_extraction $eco_name
}
puts [format "eco: shift mode setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_worst_slack -min
check_antennas -report_file $build_dir/${eco_name}_antennas.rpt
write_stage $eco_name
report_stage $eco_name
