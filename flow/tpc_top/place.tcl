# Top global placement and scan chains

source $::env(FLOW_DIR)/tpc_top/setup.tcl
run_hook place

# Aim the placer a little above the density that the cells need over the
# free rows, so that they stay together and leave room for repair.
set block [ord::get_db_block]
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set density [expr {min(0.85, max(0.45, $cell_area / $free_area + 0.15))}]
puts [format "flow: cells fill %.1f%% of the rows, placement density %.2f" [expr {100 * $cell_area / $free_area}] $density]

# The clock output is driven by its own clock buffer alone, so its net is
# kept from port buffering and repair.
set clock_out_net [[[ord::get_db_block] findBTerm core_clk_out] getNet]
set_dont_touch [get_nets [$clock_out_net getName]]

# a buffer on every port, so that no pin drives a register or a slice
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# buffer_ports leaves out clock ports and those under case analysis, so the
# two clock ports that feed the test muxes get theirs here.
foreach port {fab_clk test_clk} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# first placement, timed against the clock tree still to come
global_placement -timing_driven -virtual_cts -density $density

# chains of the top's own flops; the slices take scan_in[31:0]
set scan_chain_count 8
set scan_first_port 32
set scan_max_length 1000
source $flow_dir/scan_stitch.tcl

write_stage 3_1_global_place
source $flow_dir/checks.tcl
