# Scan chain stitching by placement

set block [ord::get_db_block]
set db [ord::get_db]

# Follow a clock net back through buffers and clock gates to its root, the
# net that the clock mux or a port drives. Flops with one root shift
# together; a chain that passes from one root to another needs a lockup.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
  error "scan stitch: clock of [$net getName] has no root within 64 cells"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# first stage of a tpc_sync instance
proc synchronizer_first_stage {inst} {
  return [string match {*_sync.stage1*} [$inst getName]]
}

# Order a set of flops as a U: down the west half of their box and back up
# the east half, so that a chain starts and ends on the same edge.
proc u_order {flops} {
  set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[location $flop] }]]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $west $east] { lindex $entry 0 }]
}

# scan flops by clock root
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}
set flop_count 0
dict for {root flops} $domains {
  incr flop_count [llength $flops]
  puts "scan stitch: [llength $flops] flops on clock root $root"
}

# Share the chains out among the roots by size. Roots beyond the chain
# count are joined to the last chains, across a lockup latch.
set roots [lsort -command {apply {{a b} {
  expr {[llength [dict get $::domains $b]] - [llength [dict get $::domains $a]]}
}}} [dict keys $domains]]
set shares [dict create]
set given 0
foreach root $roots {
  set share [expr {max(1, int(round(double($scan_chain_count) * [llength [dict get $domains $root]] / max(1, $flop_count))))}]
  dict set shares $root $share
  incr given $share
}
while {$given > $scan_chain_count} {
  foreach root $roots {
    if {$given > $scan_chain_count && [dict get $shares $root] > 1} {
      dict incr shares $root -1
      incr given -1
    }
  }
  if {[llength [lsearch -all -exact [dict values $shares] 1]] == [llength $roots]} {
    break
  }
}
while {$given < $scan_chain_count} {
  dict incr shares [lindex $roots 0]
  incr given
}

# Cut each root's flops into strips across the die, one chain a strip
set chains {}
foreach root $roots {
  set flops [lsort -integer -index 1 [lmap flop [dict get $domains $root] { list $flop {*}[location $flop] }]]
  set parts [dict get $shares $root]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * [llength $flops] / $parts}]
    set last [expr {($part + 1) * [llength $flops] / $parts - 1}]
    lappend chains [u_order [lmap entry [lrange $flops $first $last] { lindex $entry 0 }]]
  }
}
while {[llength $chains] > $scan_chain_count} {
  set tail [lindex $chains end]
  set chains [lreplace $chains end end]
  lset chains end [concat [lindex $chains end] $tail]
}

# End no chain on a synchronizer's first stage
set fixed_chains {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  if {$end >= 1 && [synchronizer_first_stage [lindex $chain $end]]} {
    for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
      if {![synchronizer_first_stage [lindex $chain $index]]} {
        set other [lindex $chain $index]
        lset chain $index [lindex $chain $end]
        lset chain $end $other
        break
      }
    }
  }
  if {$end >= 0 && [synchronizer_first_stage [lindex $chain end]]} {
    error "scan stitch: a chain can only end on a synchronizer's first stage"
  }
  if {[llength $chain] > $scan_max_length} {
    error "scan stitch: a chain of [llength $chain] flops is longer than $scan_max_length"
  }
  lappend fixed_chains $chain
}
set chains $fixed_chains

# port net, created where the netlist left the port unconnected
proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${name}_net"]
    $port connect $net
  }
  return $net
}

# Remove the logic that only drove a net that nothing reads any more,
# back to the first register, port or cell with other readers
proc remove_dead_logic {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      return
    }
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_logic $input
  }
}

proc connect_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# stitch, and record each chain from scan_in to scan_out
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set record [open $build_dir/scan_chains.tsv w]
puts $record "chain\tposition\tinstance\tcell\tclock_root"
set lockups 0
for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
  set chain [lindex $chains $chain_index]
  set port_index [expr {$scan_first_port + $chain_index}]
  set feed [port_net "scan_in\[$port_index\]"]
  set feed_root ""
  set position 0
  foreach flop $chain {
    set root [clock_root [[$flop findITerm CLK] getNet]]

    # latch the previous flop's bit through the low phase of its clock
    if {$feed_root ne "" && $root ne $feed_root} {
      set name "scan_lockup_${chain_index}_$position"
      set latch [odb::dbInst_create $block $lockup_master $name]
      $latch setLocation {*}[[lindex $chain [expr {$position - 1}]] getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $feed
      [$latch findITerm CLK] connect [[[lindex $chain [expr {$position - 1}]] findITerm CLK] getNet]
      set latched [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $latched
      set feed $latched
      puts $record "$chain_index\t$position\t$name\tDLLx1_ASAP7_75t_R\t$feed_root"
      incr lockups
    }

    connect_input [$flop findITerm SI] $feed
    puts $record "$chain_index\t$position\t[$flop getName]\t[[$flop getMaster] getName]\t$root"
    set feed [[$flop findITerm QN] getNet]
    if {$feed eq "NULL"} {
      set feed [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $feed
    }
    set feed_root $root
    incr position
  }

  # hand the scan_out port over from what drove it to the chain's end
  set out_port [$block findBTerm "scan_out\[$port_index\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    $old_net rename "scan_out_${port_index}_replaced"
    remove_dead_logic $old_net
  }
  $out_port connect $feed
  puts "scan stitch: chain $chain_index from scan_in\[$port_index\] to scan_out\[$port_index\], [llength $chain] flops"
}
close $record
puts "scan stitch: [llength $chains] chains, $flop_count flops, $lockups lockup latches"
