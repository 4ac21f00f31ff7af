# Core clock insertion to the port registers

set corner $::env(INSERTION_CORNER)
set clock_out $::env(INSERTION_CLOCK_OUT)
puts "insertion: corner $corner, from $clock_out"

# libraries of the corner: cells, macros and the PLL
foreach lib $::env(INSERTION_LIBS) {
  read_liberty $lib
}

# netlists, the slice's first, so that the top links its four copies
foreach netlist $::env(INSERTION_NETLISTS) {
  read_verilog $netlist
}
link_design tpc_top

# parasitics of each slice copy, then of the top
proc read_parasitics {} {
  foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $instance $::env(INSERTION_SLICE_SPEF)
  }
  read_spef $::env(INSERTION_TOP_SPEF)
}
read_parasitics

# functional constraints on the built tree
# The SDC's budgets take the mean clock arrival, which needs the wires
# first, and its port loads need them read again.
set ::clock_tree_built 1
read_sdc $::env(INSERTION_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_parasitics

# clock arrival at a pin
# The arrival is midway between early and late, as the budgets take it, from
# the rising edge of core_clk, or of the clock generated on the clock output.
set rising_clocks [list core_clk]
foreach clock [all_clocks] {
  if {[get_property $clock is_generated] && $clock_out in [lmap source [get_property $clock sources] { get_full_name $source }]} {
    lappend rising_clocks [get_name $clock]
  }
}
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach clock $::rising_clocks {
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
      foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
        if {[string is double -strict $early] && [string is double -strict $late]} {
          return [expr {($early + $late) / 2}]
        }
      }
    }
  }
  return ""
}

# The pin ahead of this one on its clock path: the latest clock input of
# its cell, or the driver of its net.
proc clock_parent {pin} {
  set parent ""
  set parent_at ""
  set role ""
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set from [$edge from_pin]
    if {[regexp {setup|hold|recovery|removal|width|period|skew|nochange|check} [$edge role]]} continue
    set at [rise_arrival $from]
    if {$at ne "" && ($parent eq "" || $at > $parent_at)} {
      set parent $from
      set parent_at $at
      set role [$edge role]
    }
  }
  $edges finish
  return [list $parent $parent_at $role]
}

# path of the clock output back to the clock source
set reference [sta::find_pin $clock_out]
if {$reference eq "NULL" || $reference eq ""} {
  error "insertion: no pin or port $clock_out"
}
set reference_at [rise_arrival $reference]
if {$reference_at eq ""} {
  error "insertion: no core clock arrival at $clock_out"
}

# wire and cell delay from each pin of the path to the clock output
set pin $reference
set wire 0.0
set cell 0.0
dict set upstream [get_full_name $pin] [list $wire $cell]
while 1 {
  lassign [clock_parent $pin] parent parent_at role
  if {$parent eq ""} break
  set step [expr {[rise_arrival $pin] - $parent_at}]
  if {$role eq "wire"} {
    set wire [expr {$wire + $step}]
  } else {
    set cell [expr {$cell + $step}]
  }
  set pin $parent
  dict set upstream [get_full_name $pin] [list $wire $cell]
}
puts [format "insertion: %s at %.1f ps, %d pins back to %s" $clock_out $reference_at [dict size $upstream] [get_full_name $pin]]

# Wire and cell delay to each pin from the branch point, where its path first
# meets the path of the clock output, kept for the next register.
set downstream {}
proc from_branch {pin} {
  set start [get_full_name $pin]
  set chain {}
  while {![dict exists $::downstream [get_full_name $pin]]} {
    set name [get_full_name $pin]
    if {[dict exists $::upstream $name]} {
      dict set ::downstream $name [list $name 0.0 0.0]
      break
    }
    lassign [clock_parent $pin] parent parent_at role
    if {$parent eq ""} {
      error "insertion: the clock path of $start does not meet the path of $::clock_out"
    }
    lappend chain [list $pin [expr {[rise_arrival $pin] - $parent_at}] $role]
    set pin $parent
  }
  lassign [dict get $::downstream [get_full_name $pin]] branch wire cell
  foreach link [lreverse $chain] {
    lassign $link pin step role
    if {$role eq "wire"} {
      set wire [expr {$wire + $step}]
    } else {
      set cell [expr {$cell + $step}]
    }
    dict set ::downstream [get_full_name $pin] [list $branch $wire $cell]
  }
  return [list $branch $wire $cell]
}

# registers of the core clock
# Macros and clock gates are no sinks of the tree.
set register_clock {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} continue
  set gate 0
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {!$gate} {
    dict set register_clock [get_full_name $cell] $pin
  }
}
puts "insertion: [dict size $register_clock] registers on core_clk"

# Capture registers of input ports and launch registers of output ports,
# through combinational logic alone. Clock gate enables, macro pins and
# pins without a register (constant outputs, unloaded inputs) are counted
# and left out.
proc port_registers {ports} {
  set found {}
  set others {}
  if {[get_property [lindex $ports 0] direction] eq "input"} {
    set pins [get_fanout -from $ports -endpoints_only -flat -trace_arcs enabled]
  } else {
    set pins [get_fanin -to $ports -startpoints_only -flat -trace_arcs enabled]
  }
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    set name [expr {$cell eq "" ? "" : [get_full_name $cell]}]
    if {$name ne "" && [dict exists $::register_clock $name]} {
      dict set found $name [dict get $::register_clock $name]
    } elseif {$name ne "" && [string match ICG* [get_property $cell ref_name]]} {
      dict incr others "clock gate enables"
    } elseif {$name ne "" && ![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
      dict incr others "macro pins"
    } else {
      dict incr others "pins without a register"
    }
  }
  return [list [dict values $found] $others]
}

# Figures of one group of registers. Wire and cell delay count from the
# branch point to the register less the same from the branch point to the
# clock output, so that they add up to the insertion.
proc measure {group pins} {
  set arrivals {}
  set wires {}
  set cells {}
  set reference_wires {}
  set reference_cells {}
  set branches {}
  foreach pin $pins {
    set at [rise_arrival $pin]
    if {$at eq ""} {
      error "insertion: no core clock arrival at [get_full_name $pin]"
    }
    lassign [from_branch $pin] branch wire cell
    lassign [dict get $::upstream $branch] reference_wire reference_cell
    lappend arrivals $at
    lappend wires [expr {$wire - $reference_wire}]
    lappend cells [expr {$cell - $reference_cell}]
    lappend reference_wires $reference_wire
    lappend reference_cells $reference_cell
    dict incr branches $branch
  }
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set square 0.0
  foreach at $arrivals {
    set square [expr {$square + ($at - $mean) ** 2}]
  }
  puts [format "insertion: result %s %s %d %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %s" $::corner $group $count \
    $::reference_at $mean [expr {$mean - $::reference_at}] \
    [expr {[tcl::mathop::+ {*}$wires] / $count}] [expr {[tcl::mathop::+ {*}$cells] / $count}] \
    [expr {[tcl::mathop::+ {*}$reference_wires] / $count}] [expr {[tcl::mathop::+ {*}$reference_cells] / $count}] \
    [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] \
    [expr {sqrt($square / $count)}] [join [dict keys $branches] ,]]
}

# AXI port, then each layer port
set groups {}
set layers [lsort -integer -unique [lmap port [get_ports layer*] {
  regsub {^layer(\d+)_.*} [get_full_name $port] {\1}
}]]
foreach {prefix label} [concat {axi_* axi} [concat {*}[lmap layer $layers { list layer${layer}_* layer$layer }]]] {
  set all {}
  foreach {direction role} {input inputs output outputs} {
    set ports [get_ports -quiet $prefix -filter "direction == $direction"]
    if {![llength $ports]} {
      error "insertion: no $direction ports $prefix"
    }
    lassign [port_registers $ports] pins others
    if {![llength $pins]} {
      error "insertion: no core_clk register on the $role $prefix"
    }
    set left [join [lmap {kind count} $others { string cat $count " " $kind }] ", "]
    puts "insertion: $label $role, [llength $ports] ports, [llength $pins] registers[expr {$left eq "" ? "" : ", left out $left"}]"
    lappend groups ${label}_$role $pins
    lappend all {*}$pins
  }
  lappend groups $label [lsort -unique $all]
}
lappend groups layers [lsort -unique [concat {*}[lmap {name pins} $groups {
  expr {[string match layer*_* $name] ? $pins : {}}
}]]]

foreach {name pins} $groups {
  measure $name $pins
}
puts "insertion: [dict size $downstream] clock pins walked"
