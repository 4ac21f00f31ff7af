# Slice ECO on the routed database

source $::env(FLOW_DIR)/tpc_slice/setup.tcl
run_hook eco
if {![info exists eco_name]} {
  set eco_name 6_eco
}

set block [ord::get_db_block]

# extracted parasitics, read at every corner
proc read_extracted {name} {
  extract_rc
  write_spef $::build_dir/$name.spef
  foreach corner [dict keys $::corner_libraries] {
    read_spef -corner $corner $::build_dir/$name.spef
  }
}

# place and master of every cell, to find what the repair touched
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

read_extracted ${eco_name}_before
report_worst_paths ${eco_name}_before
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "flow: extracted setup slack %.1f ps, hold slack %.1f ps" $setup_before $hold_before]

# Repair only where the extracted timing misses, since each round costs a
# detailed route of the nets it touches.
set setup_margin 5
set hold_margin 5
if {$setup_before < 0 || $hold_before < 0} {
  set before [cell_states]
  remove_fillers
  global_route -start_incremental
  if {$setup_before < 0} {
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement

  # Nets on a new, resized or moved cell lose their wires and are routed
  # again; the rest keep theirs.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "flow: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/${eco_name}_drc.rpt -verbose 1

  filler_placement [fill_cells]
  global_connect
  check_placement
  read_extracted $eco_name
} else {
  puts "flow: no violation on extracted wires, nothing to mend"
}
run_hook eco_done

write_stage $eco_name
report_stage $eco_name
report_worst_paths $eco_name
report_clock_tree $eco_name
