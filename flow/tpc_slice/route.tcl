# Slice detailed route, antenna check and fill

source $::env(FLOW_DIR)/tpc_slice/setup.tcl
run_hook route

# route on the global route's guides
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-M6 0.15
detailed_route -output_drc $build_dir/5_route_drc.rpt -verbose 1 -droute_end_iter 64

# move and route again what the router left in violation
# The router can settle on a pin access that breaks an end-of-line rule and
# keep it through every iteration, even with the nets routed afresh. Each
# cell that a violation names moves two sites east, is legalized, and every
# net on it is routed again.
proc violation_sources {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  set insts [dict create]
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach source [lrange [split [string trim $line]] 1 end] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      } elseif {[regexp {^inst:(.+)$} $source -> name]} {
        set inst [$block findInst [string map {\\ {}} $name]]
        if {$inst eq "NULL"} continue
        dict set insts [$inst getName] $inst
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  close $file
  return [list $nets $insts]
}

set site_step [expr {2 * [[lindex [[ord::get_db_block] getRows] 0] getSpacing]}]
for {set round 1} {$round <= 3} {incr round} {
  lassign [violation_sources $build_dir/5_route_drc.rpt] nets insts
  if {[dict size $nets] == 0} break
  puts "flow: round $round moves [dict size $insts] cells and routes [dict size $nets] nets of the remaining violations again"
  global_route -start_incremental
  dict for {name inst} $insts {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site_step}] $y
  }
  detailed_placement
  check_placement
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/5_route_drc.rpt -verbose 1 -droute_end_iter 64
}

# antennas, of which the kit's LEF states no rules, so zero is expected
set antenna_violations [check_antennas -report_file $build_dir/5_route_antenna.rpt]
puts "flow: $antenna_violations antenna violations"

# fill every gap in the rows, since the layout deck wants full rows
filler_placement [fill_cells]
global_connect
check_placement
run_hook route_done

write_stage 5_route
report_stage 5_route
