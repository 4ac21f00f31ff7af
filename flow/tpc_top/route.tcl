# Top detailed route

set ::clock_tree_built 1
source $::env(FLOW_DIR)/tpc_top/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

read_guides $build_dir/5_1_grt.guide

# The register file's signal pins end 24 nm short of its M4 supply pins, and
# the only M5 track over its pin column served every pin from above, so the
# router shorted neighbours there and gave up with 309 markers. M5 is closed
# over that column, and the pins are reached on M4 from the west.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [instances_of fakeregfile_128x64] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set edge [$box xMin]
  } else {
    set edge [$box xMax]
  }
  odb::dbObstruction_create $block $m5 [expr {$edge - round(0.02 * $dbu)}] [$box yMin] [expr {$edge + round(0.04 * $dbu)}] [$box yMax]
  puts "flow: M5 closed over the pin column of [$inst getName]"
}
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build_dir/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# antennas after the wires are drawn
check_antennas -report_file $build_dir/5_2_route_antennas.rpt

write_stage 5_2_route
report_stage 5_2_route
