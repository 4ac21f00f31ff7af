# Slack through the slice pins in flat timing

set corner $::env(PORT_SLACK_CORNER)
set delay $::env(PORT_SLACK_DELAY)
set instances $::env(PORT_SLACK_INSTANCES)
puts "slack: corner $corner, [expr {$delay eq "max" ? "setup" : "hold"}] through the pins of $instances"

# libraries of the corner: cells, macros and the PLL
foreach lib $::env(PORT_SLACK_LIBS) {
  read_liberty $lib
}

# netlists, the slice's first, so that the top links its four copies
foreach netlist $::env(PORT_SLACK_NETLISTS) {
  read_verilog $netlist
}
link_design tpc_top

# parasitics of each slice copy, then of the top
proc read_parasitics {} {
  foreach instance $::env(PORT_SLACK_INSTANCES) {
    read_spef -path $instance $::env(PORT_SLACK_SLICE_SPEF)
  }
  read_spef $::env(PORT_SLACK_TOP_SPEF)
}
read_parasitics

# functional constraints on the built tree
# The SDC's budgets take the mean clock arrival, which needs the wires
# first, and its port loads need them read again.
set ::clock_tree_built 1
read_sdc $::env(PORT_SLACK_SDC)

# The slice's SRAMs have typical views alone, and its own SDC, which this
# session does not read, takes 10% on their delays.
foreach master {fakeram7_128x64 fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_parasitics
puts "slack: design read, [llength [get_cells -hierarchical *]] instances"

# Loads of a slice pin's net beyond the boundary: inside the slice for an
# input, in the top for an output. Each has the slice pin's driver alone, so
# every path through it crosses the slice pin.
proc boundary_loads {pin instance} {
  set inside [expr {[get_property $pin direction] eq "input"}]
  set loads {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_leaf] && ![$other is_top_level_port]} continue
    if {[$other is_leaf] && [get_property $other direction] ne "input"} continue
    if {[$other is_top_level_port] && [get_property $other direction] ne "output"} continue
    if {[string match $instance/* [get_full_name $other]] == $inside} {
      lappend loads $other
    }
  }
  $pins finish
  return $loads
}

# The pins' own slack property is not used for the figures: on the first
# pins tried it differed from the path reports, either way, by up to 58 ps.
# It tells only whether any path passes a load. Tcl reads INF as a number.
proc reached {loads} {
  foreach load $loads {
    if {[get_property $load slack_$::delay] ni {INF -INF}} {
      return 1
    }
  }
  return 0
}

# Worst path through each port of each slice, and each bit's reach
set skip $::env(PORT_SLACK_SKIP)
foreach instance $instances {
  set ports {}
  foreach pin [get_pins $instance/*] {
    set bit [string range [get_full_name $pin] [string length $instance/] end]
    regsub {\[\d+\]$} $bit {} port
    if {$port in $skip} continue
    dict lappend ports "$port [get_property $pin direction]" $pin
  }
  puts "slack: $instance, [dict size $ports] ports"

  dict for {key pins} $ports {
    lassign $key port direction
    set owner {}
    foreach pin $pins {
      set bit [string range [get_full_name $pin] [string length $instance/] end]
      set loads [boundary_loads $pin $instance]
      foreach load $loads {
        dict set owner [get_full_name $load] $bit
      }
      puts "slack: bit $instance $bit $direction loads [llength $loads] reached [reached $loads]"
    }

    set paths [find_timing_paths -through $pins -path_delay $delay -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
      puts "slack: port $instance $port $direction [llength $pins] none - - -"
      continue
    }
    set path [lindex $paths 0]
    set worst_bit -
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {[dict exists $owner $name]} {
        set worst_bit [dict get $owner $name]
        break
      }
    }
    puts [format "slack: port %s %s %s %d %.2f %s %s %s" $instance $port $direction [llength $pins] \
      [get_property $path slack] $worst_bit [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
puts "slack: done"
