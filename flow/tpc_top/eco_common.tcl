# Top ECO set-up on a routed database

set ::clock_tree_built 1
source $::env(FLOW_DIR)/tpc_top/setup.tcl
source $flow_dir/tpc_top/report.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# time the routed wires
proc read_extraction {name} {
  extract_rc
  write_spef $::build_dir/$name.spef
  foreach scene [string tolower $::corners] {
    read_spef -corner $scene $::build_dir/$name.spef
  }
}

# place and master of every cell
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# Legalize the new and resized cells with the others locked, then route
# again every net on a cell that changed.
proc route_changes {before} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "eco: [llength $changed] cells added, resized or moved"
  if {[llength $changed] == 0} {
    return 0
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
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
    -output_drc $::build_dir/${::eco_name}_drc.rpt -droute_end_iter 64 -verbose 1
  puts "eco: [dict size $touched] nets routed again"

  # Route the nets of any marker that the router leaves once more, from
  # scratch, since a marker stays where its wires stay: the nets that the
  # report names, and every net on a cell that it names. Run 041 kept three
  # markers at one flop's pin this way.
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    set report [open $::build_dir/${::eco_name}_drc.rpt]
    set sources [regexp -all -inline {(?:net|inst):[^ \n]+} [read $report]]
    close $report
    set nets [dict create]
    foreach source [lsort -unique $sources] {
      # The report writes names as the database keeps them; a plain
      # spelling is tried too.
      lassign [split $source :] kind name
      set found {}
      foreach spelling [list $name [string map {\\ {}} $name]] {
        if {$kind eq "net"} {
          lappend found [$block findNet $spelling]
        } else {
          set inst [$block findInst $spelling]
          if {$inst ne "NULL"} {
            foreach iterm [$inst getITerms] {
              lappend found [$iterm getNet]
            }
          }
        }
      }
      foreach net $found {
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
    if {[dict size $nets] == 0} {
      break
    }
    global_route -start_incremental
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
      -output_drc $::build_dir/${::eco_name}_drc.rpt -droute_end_iter 64 -verbose 1
    puts "eco: [dict size $nets] nets at router markers routed again"
  }
  return [llength $changed]
}

read_extraction $eco_start
report_path_classes ${eco_name}_before ss
puts [format "eco: routed setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
