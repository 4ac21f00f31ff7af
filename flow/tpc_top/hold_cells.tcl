# Shift-mode clocking of the two trees and hold cells between them

# In shift mode test_clk reaches the core and fabric trees through their
# own test muxes. The core's mux stands by the PLL, so its tree comes later
# on test_clk than on the PLL output, while the fabric's mux stands by its
# port and its tree comes as early as on fab_clk. A delay ahead of the
# fabric mux's test input, which only shift mode selects, brings its tree
# level with the core's again.
set hold_cell HB4xp67_ASAP7_75t_R
set hold_cell_margin 15.0
# ports whose paths functional mode does not time for hold: the reset pins
# are asynchronous there, and the scan ports are held or unused
set hold_cell_ports {core_rst_n fab_rst_n scan_en scan_in*}
# Paths from those ports keep a wider margin, which costs no functional
# path: flat timing of both levels counts the port budgets from a register
# nearer the mean of all, up to 40 ps later at SS than the top alone does.
set hold_cell_port_margin 45.0

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# register clock pins below a net, through buffers, inverters and clock gates
proc register_clock_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(BUF|INV|HB)} $name]} {
      set found [concat $found [register_clock_pins [[$inst findITerm Y] getNet]]]
    } elseif {[string match ICG* $name]} {
      if {[[$inst findITerm CLK] getNet] eq $net} {
        set found [concat $found [register_clock_pins [[$inst findITerm GCLK] getNet]]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

# gate inputs that a net reaches through buffers
proc gate_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set found [concat $found [gate_loads [[$inst findITerm Y] getNet]]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# the two test muxes, which test_clk reaches through its port buffer; the
# core's drives the clock root
proc test_muxes {} {
  set port [[ord::get_db_block] findBTerm test_clk]
  set core ""
  set fabric ""
  foreach iterm [gate_loads [$port getNet]] {
    set output ""
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isOutputSignal]} {
        set output [$pin getNet]
      }
    }
    set loads [lmap load [$output getITerms] { [$load getInst] getName }]
    if {"clock_root" in $loads} {
      set core $iterm
    } else {
      set fabric $iterm
    }
  }
  if {$core eq "" || $fabric eq ""} {
    error "hold cells: the test clock does not reach two test muxes"
  }
  return [list $core $fabric]
}

# mean late arrival of test_clk over up to 40 pins spread through the list
proc mean_test_arrival {pins corner} {
  set step [expr {max(1, [llength $pins] / 40)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    with_output_to_variable text {
      report_arrival -scene $corner -digits 3 [get_pins [lindex $pins $index]]
    }
    if {![regexp {\(test_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "hold cells: no rising test_clk arrival at [lindex $pins $index]"
    }
    set sum [expr {$sum + $late}]
    incr count
  }
  return [expr {$sum / $count}]
}

# the registers of each tree, and the fabric's set for the crossing test
proc tree_registers {} {
  lassign [test_muxes] core_input fabric_input
  set trees {}
  foreach input [list $core_input $fabric_input] {
    set mux [$input getInst]
    foreach pin [$mux getITerms] {
      if {[$pin isOutputSignal]} {
        lappend trees [register_clock_pins [$pin getNet]]
      }
    }
  }
  # The database escapes the brackets in names that the timer gives plainly.
  set ::fabric_registers [dict create]
  foreach pin [lindex $trees 1] {
    dict set ::fabric_registers [string map {\\ {}} [file dirname $pin]] 1
  }
  return $trees
}

# A buffer ahead of the given pins. The command appends a number to the
# name, so the name comes from the new cell.
proc new_buffer {cell pins name} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name $name]
  if {[catch {get_full_name $buffer} full_name]} {
    set full_name [$buffer getName]
  }
  return $full_name
}

# Keep the new cells from later repairs, which time functional mode alone.
# A cell can take no other ahead of it once it is kept, so this comes last.
proc keep_cells {names} {
  foreach name $names {
    set_dont_touch [get_cells $name]
  }
}

# Put buffers ahead of the fabric mux's test input until the fabric tree's
# mean arrival is within 8 ps of the core tree's at the slow corner.
proc balance_test_trees {corner} {
  lassign [tree_registers] core_pins fabric_pins
  lassign [test_muxes] core_input fabric_input
  set core [mean_test_arrival $core_pins $corner]
  set fabric [mean_test_arrival $fabric_pins $corner]
  set front [list "[[$fabric_input getInst] getName]/[[$fabric_input getMTerm] getName]"]
  set added {}
  while {$core - $fabric > 8.0 && [llength $added] < 20} {
    set name [new_buffer BUFx2_ASAP7_75t_R $front test_clock_delay_[llength $added]]
    lappend added $name
    set front [list $name/A]
    estimate_parasitics -placement
    set fabric [mean_test_arrival $fabric_pins $corner]
  }
  keep_cells $added
  puts [format "hold cells: fabric tree at %.1f ps against the core's %.1f ps in shift mode, %d delay buffers" \
    $fabric $core [llength $added]]
}

# The pin ahead of which a path's cells go, or none. Only pins that no
# functional path needs are taken: a scan input, a reset pin, the register
# or slice pin behind a reset or scan port, the first gate after a register whose path
# crosses to the other tree, and an output port's buffer, whose functional
# paths are AHB read data on the 2.5 ns fabric clock. In functional mode the crossings are bounded by
# set_max_delay and the reset pins have no hold check.
proc hold_cell_pin {path_end} {
  set points [get_property $path_end points]
  if {[llength $points] < 3} {
    return ""
  }
  set start [get_property [lindex $points 0] pin]
  set end [get_property $path_end endpoint]
  set end_name [get_full_name $end]
  if {[get_property $end is_port]} {
    if {[get_property $start is_port]} {
      return ""
    }
    return [get_full_name [get_property [lindex $points end-2] pin]]
  }
  if {[regexp {/(SI|RESETN|SETN)$} $end_name]} {
    return $end_name
  }
  if {[get_property $start is_port]} {
    foreach pattern $::hold_cell_ports {
      if {[string match $pattern [get_full_name $start]]} {
        return $end_name
      }
    }
    return ""
  }
  set launch [string map {\\ {}} [file dirname [get_full_name $start]]]
  set capture [string map {\\ {}} [file dirname $end_name]]
  if {[dict exists $::fabric_registers $launch] == [dict exists $::fabric_registers $capture]} {
    return ""
  }

  # past the cells that earlier rounds put there, which take none ahead
  for {set index 1} {$index < [llength $points] - 1} {incr index 2} {
    set pin [get_full_name [get_property [lindex $points $index] pin]]
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    if {$inst eq "NULL" || ![$inst isDoNotTouch]} {
      return $pin
    }
  }
  return ""
}

# Add one cell ahead of each pin in a round, then time again, until no
# path that has such a pin is under the margin. Returns the new cells.
proc add_hold_cells {prefix most_rounds estimate} {
  tree_registers
  set added {}
  set left [dict create]
  for {set round 1} {$round <= $most_rounds} {incr round} {
    set widest [expr {max($::hold_cell_margin, $::hold_cell_port_margin)}]
    set ends [find_timing_paths -path_delay min -slack_max $widest -group_path_count 5000 -endpoint_path_count 1]
    set pins [dict create]
    set left [dict create]
    set under 0
    foreach path_end $ends {
      set margin $::hold_cell_margin
      foreach pattern $::hold_cell_ports {
        if {[string match $pattern [get_full_name [get_property $path_end startpoint]]]} {
          set margin $::hold_cell_port_margin
        }
      }
      if {[get_property $path_end slack] >= $margin} {
        continue
      }
      incr under
      set pin [hold_cell_pin $path_end]
      if {$pin eq ""} {
        dict set left [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
      } else {
        dict set pins $pin 1
      }
    }
    if {[dict size $pins] == 0} {
      break
    }
    foreach pin [dict keys $pins] {
      lappend added [new_buffer $::hold_cell [list $pin] ${prefix}_[llength $added]]
    }
    eval $estimate
    puts [format "hold cells: round %d, %d paths under their margin, %d cells so far" \
      $round $under [llength $added]]
  }
  keep_cells $added
  dict for {endpoint slack} $left {
    puts [format "hold cells: none for %s (%.1f ps), whose path has no pin that only shift mode needs" $endpoint $slack]
  }
  return $added
}
