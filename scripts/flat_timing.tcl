# Flat timing of the top with its slices

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
puts "flat: mode $mode, corner $corner"

# libraries of the corner: cells, macros and the PLL
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# netlists, the slice's first, so that the top links its four copies
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design tpc_top

# parasitics of each slice copy, then of the top
proc read_parasitics {} {
  foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $instance $::env(FLAT_SLICE_SPEF)
  }
  read_spef $::env(FLAT_TOP_SPEF)
}
read_parasitics

# Propagate the clocks on a built tree. The SDC's port budgets then count from
# the registers' mean clock arrival, as at sign-off, which needs the wires
# first; the SDC's loads then need them read again.
if {$::env(FLAT_ROUTED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)

# The slice's SRAMs have typical views alone, and its own SDC, which this
# session does not read, takes 10% on their delays.
foreach master {fakeram7_128x64 fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

if {$::env(FLAT_ROUTED)} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
read_parasitics

# Drivers that no parasitics reach: macro outputs that nothing reads and tie
# cells have none, and any other means the SPEF does not fit the netlist.
# A top driver whose loads lie in a slice is only partly annotated, since
# the slice's share of the net hangs off its port in the slice's SPEF.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set partial 0
set loaded {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
    if {$section eq "partial"} {
      set partial $count
    }
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section ne "none"} continue
  incr unannotated
  set pin [get_pins -quiet $name]
  # Ideal clocks take no wire delay, so a clock net needs none on a placement.
  if {!$::env(FLAT_ROUTED) && $pin ne "" && [sta::is_clock $pin]} continue
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
set file [open $out/unannotated.rpt w]
puts $file [join $loaded "\n"]
close $file
puts "flat: unannotated drivers $unannotated, [llength $loaded] of them with loads (listed in $out/unannotated.rpt), $partial partly annotated"

# worst slack of each kind, with the worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold.rpt
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
puts [format "flat: result %s %s setup %.1f hold %.1f tns %.1f loaded_unannotated %d partial %d" \
  $mode $corner [expr {1e12 * $setup}] [expr {1e12 * $hold}] [expr {1e12 * $tns}] [llength $loaded] $partial]

# Clock edges that a register's clock pin acts on, from its Liberty arcs
proc active_edges {pin} {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  set port [get_property $pin lib_pin_name]
  set key "[get_name $cell]/$port"
  if {![info exists ::active_edges($key)]} {
    set edges {}
    foreach arc_set [$cell timing_arc_sets] {
      set from [$arc_set from]
      if {$from eq "NULL" || [$from name] ne $port || [$arc_set role] ni {"Reg Clk to Q" setup}} continue
      foreach arc [$arc_set timing_arcs] {
        lappend edges [$arc from_edge_name]
      }
    }
    set ::active_edges($key) [lsort -unique $edges]
  }
  return $::active_edges($key)
}

# Count the registers of each level whose clock pin sees the edge they act
# on. A pin that a clock reaches with the other edge alone has no check.
set timed [dict create tpc_top 0 u_slice0 0 u_slice1 0 u_slice2 0 u_slice3 0]
set untimed $timed
set file [open $out/untimed.rpt w]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set level tpc_top
  regexp {^(u_slice[0-3])/} $name -> level
  set edges [active_edges $pin]
  set seen [llength $edges]
  foreach edge $edges {
    if {[get_property $pin arrival_max_$edge] in {INF -INF}} {
      set seen 0
    }
  }
  if {$seen} {
    dict incr timed $level
  } else {
    dict incr untimed $level
    puts $file "$name [join $edges /]"
  }
}
close $file
foreach level [dict keys $timed] {
  puts "flat: registers $level timed [dict get $timed $level] untimed [dict get $untimed $level]"
}

# Spread of the core clock over the registers of both levels, each at the
# middle of its early and late arrival so that the derates do not count.
# Macros and clock gates are no sinks of the tree.
if {$mode eq "func"} {
  set low ""
  set high ""
  set sinks 0
  foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} continue
    set clock_out 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set clock_out 1
      }
    }
    if {$clock_out} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    set at [expr {($early + $late) / 2}]
    incr sinks
    if {$low eq "" || $at < [lindex $low 0]} {
      set low [list $at [get_full_name $pin]]
    }
    if {$high eq "" || $at > [lindex $high 0]} {
      set high [list $at [get_full_name $pin]]
    }
  }
  if {$sinks} {
    puts [format "flat: skew %s %.1f over %d registers, earliest %.1f at %s, latest %.1f at %s" \
      $corner [expr {[lindex $high 0] - [lindex $low 0]}] $sinks \
      [lindex $low 0] [lindex $low 1] [lindex $high 0] [lindex $high 1]]
  } else {
    puts "flat: skew $corner none, no register on core_clk"
  }
}
