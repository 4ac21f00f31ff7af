# Flow checks on a placed design

# Each check adds to the list of faults, and the stage fails at the end if
# any is found. The constraints' own messages were kept by load_design.

set block [ord::get_db_block]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "checks: FAIL $text"
}

# constraints that match nothing
set unmatched 0
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing} $line]} {
    fault "constraint: [string trim $line]"
    incr unmatched
  }
}
puts "checks: $unmatched constraints match nothing"

# endpoints, clocks and loops
with_output_to_variable timing_gaps {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}

# An endpoint that check_setup lists as unconstrained is counted as
# constrained when every path into it ends on a set_max_delay bound, as the
# sign-off does for an asynchronous input with a bound (scan_in in func, the
# reset pins). Its paths are listed with the unconstrained ones so that an
# unbounded path from another start still counts against it.
proc bounded_by_max_delay {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    return 0
  }
  set bounded 0
  foreach path_end [find_timing_paths -to $object -path_delay max -unconstrained \
                      -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    if {[$path_end is_unconstrained]} {
      return 0
    }
    if {[$path_end is_path_delay]} {
      set bounded 1
    }
  }
  return $bounded
}

# An input port that drives nothing (the row bits below the tile size) ends
# no path, though check_setup may list it.
proc unused_input {name} {
  set port [get_ports -quiet $name]
  if {$port eq "" || [get_property $port direction] ne "input"} {
    return 0
  }
  set net [[ord::get_db_block] findNet $name]
  return [expr {$net ne "NULL" && [llength [$net getITerms]] == 0}]
}

# A clock output port (core_clk_out) is the source of a generated clock
# and ends no data path, so it has no output delay.
proc clock_source_port {name} {
  set port [get_ports -quiet $name]
  if {$port eq "" || [get_property $port direction] ne "output"} {
    return 0
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $name} {
        return 1
      }
    }
  }
  return 0
}

set gap_lines {}
set bounded_endpoints 0
set clock_outputs 0
set unused_inputs 0
set section ""
foreach line [split $timing_gaps "\n"] {
  if {[regexp {^\s*$} $line]} continue
  if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?} $line]} {
    set section unconstrained
    continue
  }
  if {[regexp {^\S} $line]} {
    set section other
  } elseif {$section eq "unconstrained"} {
    if {[bounded_by_max_delay [string trim $line]]} {
      incr bounded_endpoints
      continue
    }
    if {[unused_input [string trim $line]]} {
      incr unused_inputs
      continue
    }
    if {[clock_source_port [string trim $line]]} {
      incr clock_outputs
      continue
    }
    set line "unconstrained endpoint [string trim $line]"
  }
  lappend gap_lines $line
}
puts "checks: $bounded_endpoints endpoints bounded by set_max_delay alone, $unused_inputs unused inputs, $clock_outputs clock outputs"
foreach line [lrange $gap_lines 0 19] {
  fault "timing: [string trim $line]"
}
if {[llength $gap_lines] > 20} {
  fault "timing: [expr {[llength $gap_lines] - 20}] more lines in check_setup"
}
puts "checks: check_setup left [llength $gap_lines] lines"

# Macros must be fixed inside the core, R0 or MY (the fakeram pins are on
# M4 on one edge), on the site grid and clear of each other.
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fault "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    fault "macro $name is off the site grid"
  }
  foreach other $macros {
    if {$other ne $inst && [string compare $name [$other getName]] < 0} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fault "macros $name and [$other getName] overlap"
      }
    }
  }
}
puts "checks: [llength $macros] macros"

# every supply pin on its net, and each supply net in one piece
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open_supplies < 20} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 20} {
  fault "[expr {$open_supplies - 20}] more supply pins are not connected"
}
foreach net {VDD VSS VDD_PLL VSS_PLL} {
  if {[$block findNet $net] eq "NULL"} continue
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fault "power grid of $net: $message"
  }
}
puts "checks: $open_supplies supply pins unconnected"

# SLVT at most 35% of the cells
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set all_cells [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
set slvt_share [expr {$all_cells ? 100.0 * [dict get $flavours SL] / $all_cells : 0}]
puts [format "checks: %d cells, %.1f%% SLVT" $all_cells $slvt_share]
if {$slvt_share > 35.0} {
  fault [format "SLVT is %.1f%% of the cells, over 35%%" $slvt_share]
}

if {[llength $faults] > 0} {
  error "checks: [llength $faults] faults"
}
puts "checks: passed"
