# Top clock tree

source $::env(FLOW_DIR)/tpc_top/setup.tcl
source $flow_dir/tpc_top/report.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_cell BUFx12f_ASAP7_75t_R
set trunk_master [$db findMaster $trunk_cell]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock tree: net [$net getName] has no driver"
}

proc centre_of {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# find the clock objects
# Each slice's clk pin is driven by its root clock gate, whose clock input
# is the core clock behind the test mux.
set slices [instances_of tpc_slice]
set slice_gates {}
set slice_pins {}
foreach slice $slices {
  set pin [$slice findITerm clk]
  set gate [[driver_of [$pin getNet]] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "clock tree: [$slice getName]/clk is not driven by a clock gate"
  }
  lappend slice_gates $gate
  lappend slice_pins $pin
}
set core_net [[[lindex $slice_gates 0] findITerm CLK] getNet]
set mux_pin [driver_of $core_net]
set pll_pin [[$block findInst u_pll] findITerm clk_out]
set pll_net [$pll_pin getNet]
set mux_inputs [lmap iterm [$pll_net getITerms] { $iterm getInst }]
if {[$mux_pin getInst] ni $mux_inputs} {
  error "clock tree: the core clock net is not driven by the cell that the PLL feeds"
}
puts "clock tree: core clock [$core_net getName] from [[$mux_pin getInst] getName], [llength [$core_net getITerms]] pins"

# sizes of the H-tree
# The four taps stand above the slices' clk pins, and the H-tree's centre
# at the middle of the four pins, so every branch is the same length.
set slice_box [[lindex $slices 0] getBBox]
set slice_top [microns [$slice_box yMax]]
set tree_y [expr {$slice_top + 1.5}]
set tap_x {}
foreach pin $slice_pins {
  lappend tap_x [lindex [centre_of $pin] 0]
}
set centre_x [expr {([lindex $tap_x 0] + [lindex $tap_x 3]) / 2}]
set west_x [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}]
set east_x [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]
puts [format "clock tree: taps at %s, branch points %.2f and %.2f, centre %.2f, %.2f um above the slices" \
  [lmap x $tap_x { format %.2f $x }] $west_x $east_x $centre_x [expr {$tree_y - $slice_top}]]

# one buffer of the trunk or tree, driving a new net
proc tree_buffer {name x y input_net} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $::block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# take the sinks off the core clock net
# Every pin on the net but the mux output and the clock output buffer moves
# to a tap. Sinks go to the tap of the slice below them, split halfway
# between the taps.
set clock_out_buffer [$block findInst u_core_clock_out.u_buffer]
if {$clock_out_buffer eq "NULL" || [[$clock_out_buffer findITerm A] getNet] ne $core_net} {
  error "clock tree: the core clock output buffer is not on the core clock net"
}
set sinks {}
foreach iterm [$core_net getITerms] {
  if {$iterm ne $mux_pin && [$iterm getInst] ne $clock_out_buffer} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}

# root buffer beside the mux, then the trunk east above the slice row
lassign [centre_of $mux_pin] root_x root_y
set net [tree_buffer clock_root $root_x $root_y $core_net]
set trunk_step 60.0
set x $root_x
set index 0
set net [tree_buffer clock_trunk_$index $root_x $tree_y $net]
while {$centre_x - $x > $trunk_step * 1.2} {
  set x [expr {$x + $trunk_step}]
  incr index
  set net [tree_buffer clock_trunk_$index $x $tree_y $net]
}
set centre_net [tree_buffer clock_h_centre $centre_x $tree_y $net]
puts "clock tree: root and [expr {$index + 1}] trunk buffers from x [format %.1f $root_x] to the centre"

# H-tree: centre to a repeater and a branch point each side, then the taps
set tap_nets {}
set west_mid [expr {($centre_x + $west_x) / 2}]
set east_mid [expr {($centre_x + $east_x) / 2}]
set west_net [tree_buffer clock_h_west [expr {$west_x}] $tree_y [tree_buffer clock_h_west_repeater $west_mid $tree_y $centre_net]]
set east_net [tree_buffer clock_h_east [expr {$east_x}] $tree_y [tree_buffer clock_h_east_repeater $east_mid $tree_y $centre_net]]
# Each tap has two buffers side by side: one drives the slice's root clock
# gate alone, so the slice is not held back by the leaves of the top, and
# one drives the top's logic above the slice.
set slice_tap_nets {}
foreach k {0 1 2 3} branch [list $west_net $west_net $east_net $east_net] {
  lappend slice_tap_nets [tree_buffer clock_tap_$k [lindex $tap_x $k] $tree_y $branch]
  lappend tap_nets [tree_buffer clock_tap_${k}_top [expr {[lindex $tap_x $k] + 3.0}] $tree_y $branch]
}

# The datapath's root clock gate has a buffer of its own on the centre of
# the H-tree, as its registers span the strip; a chain ahead of it will make
# up the levels that it skips.
set datapath_gate [$block findInst u_datapath_clock_gate.u_icg]
set datapath_tap_net [tree_buffer clock_tap_datapath [expr {$centre_x + 3.0}] $tree_y $centre_net]
$datapath_gate setLocation [expr {round(($centre_x + 5.0) * $dbu)}] [expr {round(($tree_y + 0.54) * $dbu)}]
$datapath_gate setPlacementStatus PLACED

# The slice's root clock gate stands right above its clk pin, under its tap.
foreach gate $slice_gates pin $slice_pins {
  lassign [centre_of $pin] x y
  $gate setLocation [expr {round(($x - 1.0) * $dbu)}] [expr {round(($slice_top + 0.5) * $dbu)}]
  $gate setPlacementStatus PLACED
}

# hang the sinks on the taps
# Each slice's gate goes to its own tap, the rest by where they stand.
set bounds [list [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}] \
  [expr {([lindex $tap_x 1] + [lindex $tap_x 2]) / 2}] [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]]
set counts {0 0 0 0}
foreach iterm $sinks {
  set x [lindex [centre_of $iterm] 0]
  set k 0
  while {$k < 3 && $x > [lindex $bounds $k]} {
    incr k
  }
  set own [lsearch $slice_gates [$iterm getInst]]
  if {$own >= 0} {
    $iterm connect [lindex $slice_tap_nets $own]
  } elseif {[$iterm getInst] eq $datapath_gate} {
    $iterm connect $datapath_tap_net
  } else {
    $iterm connect [lindex $tap_nets $k]
  }
  lset counts $k [expr {[lindex $counts $k] + 1}]
}
puts "clock tree: sinks on the taps: $counts"

# legalize the tree cells, then hold them
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]] || $inst in $slice_gates || $inst eq $datapath_gate} {
    $inst setPlacementStatus FIRM
  }
}

# leaves by the tree builder
# The tree builder builds below each tap, below the root clock gates and on
# the fabric clock; the trunk and H-tree above the taps stay. The nets
# behind the gates come first, so that each tap is balanced against the
# trees already built behind its gates.
set fabric_net [[[$block findInst u_pll] findITerm cfg_clk] getNet]
set tree_nets [concat [[[$datapath_gate findITerm GCLK] getNet] getName] [$fabric_net getName] \
  [lmap pin $slice_pins { [$pin getNet] getName }] [lmap net $tap_nets { $net getName }]]
puts "clock tree: tree builder on $tree_nets"
set_wire_rc -clock -layer M5
set tree_options {}
run_hook top_cts
clock_tree_synthesis -clk_nets $tree_nets -apply_ndr none {*}$tree_options \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance the slices to the top's registers
# A slice's registers see its clk pin plus the slice's own insertion delay,
# which its abstract states as max_clock_tree_path. Where that comes earlier
# than the mean of the top's registers, buffers go in ahead of the slice's
# root clock gate until the two are within 10 ps.
# The abstract gives max_clock_tree_path as a table over the clock's slew,
# a scalar for an ideal clock. The first entry, at the sharpest edge, is
# taken, since the top drives the pin with a sharp edge.
proc slice_insertion_delay {view} {
  set file [open $::env(SLICE_VIEW_DIR)/tpc_slice_$view.lib]
  set text [read $file]
  close $file
  set insertion 0.0
  set found 0
  set at [string first "timing_type : max_clock_tree_path;" $text]
  while {$at >= 0} {
    set body [string range $text $at [expr {[string first "timing()" $text $at] - 1}]]
    foreach {match values} [regexp -all -inline {values\("([^"]+)"\)} $body] {
      set first [lindex [split $values ,] 0]
      set insertion [expr {max($insertion, $first)}]
      incr found
    }
    set at [string first "timing_type : max_clock_tree_path;" $text [expr {$at + 1}]]
  }
  if {!$found} {
    error "clock tree: the slice's $view Liberty states no max_clock_tree_path"
  }
  return $insertion
}

# late clock arrival at a pin, from the arrival report
proc pin_clock_arrival {pin corner {clock core_clk}} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 [get_pins $pin]
  }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock tree: no rising $clock arrival at $pin in:\n$text"
  }
  return $late
}

# registers below a clock net, through the tree's buffers, not through gates
proc leaf_clock_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set found [concat $found [leaf_clock_pins [[$inst findITerm Y] getNet]]]
    } elseif {![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

# mean late arrival over up to 40 pins spread through the list
proc group_arrival {pins corner {clock core_clk}} {
  set step [expr {max(1, [llength $pins] / 40)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set sum [expr {$sum + [pin_clock_arrival [lindex $pins $index] $corner $clock]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Put a chain of buffers ahead of the given load pins, one at a time, until
# the group's arrival reaches the target less 8 ps. The first buffer shows
# what one adds, so the rest go in at once and the last few are measured.
proc delay_group {label load_pins group_pins target corner x y {clock core_clk}} {
  set arrival [group_arrival $group_pins $corner $clock]
  set added 0
  set front $load_pins
  while {$target - $arrival > 8.0 && $added < 40} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $front \
      -location [list [expr {$x - 1.0 * ($added % 8)}] [expr {$y + 0.27 * ($added / 8)}]] \
      -buffer_name clock_delay_${label}_$added -net_name clock_delay_${label}_$added]
    if {[catch {get_full_name $buffer} buffer_name]} {
      set buffer_name [$buffer getName]
    }
    set front [list $buffer_name/A]
    incr added
    estimate_parasitics -placement
    set arrival [group_arrival $group_pins $corner $clock]
  }
  puts [format "clock tree: %s at %.1f ps against %.1f ps, %d delay buffers" $label $arrival $target $added]
  return $arrival
}

set corner_name [lindex [string tolower $corners] 0]
set ::clock_tree_built 1

# The latest of the slices and the datapath sets the target. Each slice's
# registers see its clk pin plus the insertion delay that its abstract
# states.
set insertion [slice_insertion_delay $corner_name]
set slice_arrivals {}
foreach slice $slices {
  lappend slice_arrivals [expr {[pin_clock_arrival [$slice getName]/clk $corner_name] + $insertion}]
}
set datapath_pins [leaf_clock_pins [[$datapath_gate findITerm GCLK] getNet]]
set datapath_arrival [group_arrival $datapath_pins $corner_name]
set target [tcl::mathfunc::max $datapath_arrival {*}$slice_arrivals]
puts [format "clock tree: slice registers at %s ps (%.1f ps inside), datapath at %.1f ps, target %.1f ps" \
  [lmap value $slice_arrivals { format %.1f $value }] $insertion $datapath_arrival $target]

# slices earlier than the latest one wait ahead of their gates
foreach slice $slices gate $slice_gates {
  set name [$slice getName]
  lassign [centre_of [$gate findITerm CLK]] x y
  set pins [list $name/clk]
  delay_group $name [list [$gate getName]/CLK] $pins [expr {$target - $insertion}] $corner_name [expr {$x - 2.0}] [expr {$y + 0.5}]
}

# the datapath behind its gate
lassign [centre_of [$datapath_gate findITerm CLK]] x y
delay_group datapath [list [$datapath_gate getName]/CLK] $datapath_pins $target $corner_name [expr {$x - 2.0}] $y

# the top's own registers below each tap, ahead of that tap's tree
foreach k {0 1 2 3} net $tap_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $datapath_gate} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set pins [leaf_clock_pins $net]
  if {[llength $pins] == 0} continue
  delay_group tap_${k}_top $loads $pins $target $corner_name [expr {[lindex $tap_x $k] + 6.0}] [expr {$tree_y + 0.54}]
}
# The fabric clock's tree is brought to the same target. Both trees run on
# test_clk in shift mode, where the fabric's registers feed the core's
# synchronizers and the AHB outputs count from the core's mean arrival, and
# its tree alone is 180 ps against the core's 800.
set fabric_pins [leaf_clock_pins $fabric_net]
set fabric_loads {}
foreach iterm [$fabric_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend fabric_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
lassign [centre_of [driver_of $fabric_net]] x y
delay_group fabric $fabric_loads $fabric_pins $target $corner_name [expr {$x + 2.0}] [expr {$y + 0.54}] fab_clk

detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# timing after the tree
# The budgets count from the mean clock arrival, which the constraints find
# once the tree is built, so they are read again here.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_path_classes 4_cts_before_repair $corner_name
source $flow_dir/tpc_top/repair.tcl

report_clock_skew > $build_dir/4_cts_skew.rpt
report_path_classes 4_cts $corner_name
write_stage 4_cts
report_stage 4_cts
