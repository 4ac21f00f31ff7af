# Hold cells on shift-mode paths between the trees

# In shift mode test_clk reaches the core and fabric trees through their
# own test muxes, so the two trees share only the port buffer. On-chip
# variation over the rest, about 450 ps at FF, makes every path between
# them miss hold, as do the reset pins, whose budget counts from the mean
# arrival. Each such path gets hold cells of its own: ahead of the first
# gate after its launching register, ahead of the register pin on a path
# from a port, or ahead of the port's buffer on a path to an output, which
# many registers share. In functional mode these paths are crossings
# bounded by set_max_delay, reset pins with no hold check, and AHB read data
# on the 2.5 ns fabric clock, all with room for the cells.
set hold_cell HB4xp67_ASAP7_75t_R
set hold_cell_margin 10.0

# the pin ahead of which a path's cells go
proc hold_cell_pin {path_end} {
  set points [get_property $path_end points]
  set start [get_property [lindex $points 0] pin]
  set end [get_property $path_end endpoint]
  if {[llength $points] < 3} {
    return ""
  }
  if {[get_property $end is_port]} {
    if {[get_property $start is_port]} {
      return ""
    }
    return [get_full_name [get_property [lindex $points end-2] pin]]
  }
  if {[get_property $start is_port]} {
    return [get_full_name $end]
  }
  return [get_full_name [get_property [lindex $points 1] pin]]
}

# Add one cell ahead of each pin in a round, then time again, until no
# path is under the margin. The cells are kept from later repairs, which
# time functional mode alone. Returns the names of the new cells.
proc add_hold_cells {prefix most_rounds estimate} {
  set added {}
  for {set round 1} {$round <= $most_rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $::hold_cell_margin -group_path_count 5000 -endpoint_path_count 1]
    set pins [dict create]
    foreach path_end $ends {
      set pin [hold_cell_pin $path_end]
      if {$pin eq ""} {
        puts [format "hold cells: none for %s (%.1f ps), whose path has no pin of its own" \
          [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
        continue
      }
      dict set pins $pin 1
    }
    if {[dict size $pins] == 0} {
      break
    }
    foreach pin [dict keys $pins] {
      set name ${prefix}_[llength $added]
      insert_buffer -buffer_cell $::hold_cell -load_pins [list $pin] -buffer_name $name -net_name $name
      set_dont_touch [get_cells $name]
      lappend added $name
    }
    eval $estimate
    puts [format "hold cells: round %d, %d paths under %.0f ps, %d cells so far" \
      $round [llength $ends] $::hold_cell_margin [llength $added]]
  }
  return $added
}
