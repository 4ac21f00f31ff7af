# Top timing ECO on the routed database

set ::clock_tree_built 1
source $::env(FLOW_DIR)/tpc_top/setup.tcl
source $flow_dir/tpc_top/report.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# time the routed wires
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  foreach scene [string tolower $::corners] {
    read_spef -corner $scene $::build_dir/$name.spef
  }
}
read_extraction 5_2_route
report_path_classes 5_3_eco_before ss
with_output_to_variable setup_before { report_worst_slack -max }
with_output_to_variable hold_before { report_worst_slack -min }
puts "eco: routed $setup_before $hold_before"

# Repair only what misses. Unchanged cells are locked while the new and
# resized ones are legalized, then the touched nets are routed again.
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set repair_options {}
run_hook top_repair
run_hook top_eco
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 5 {*}$repair_options
repair_timing -hold -hold_margin 2 -setup_margin 2

set changed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $changed] cells added, resized or moved"

if {[llength $changed] > 0} {
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  # drop the wires of every net on a changed cell, and route those again
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  global_route -start_incremental
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build_dir/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
  puts "eco: [dict size $touched] nets routed again"
  read_extraction 5_3_eco
}

report_worst_slack -max
report_worst_slack -min
report_path_classes 5_3_eco ss

# Hold in shift mode is reported, not repaired: the shift constraints drop
# the functional ones in this session, and a repair against them alone
# padded the crossings' capture registers, which functional paths share,
# and lost 260 ps of functional setup.
read_sdc -mode shift $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
with_output_to_variable shift_hold { report_worst_slack -min }
puts "eco: shift mode $shift_hold"
check_antennas -report_file $build_dir/5_3_eco_antennas.rpt
write_stage 5_3_eco
report_stage 5_3_eco
