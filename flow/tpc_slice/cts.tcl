# Slice clock tree, hold repair at SS and FF

source $::env(FLOW_DIR)/tpc_slice/setup.tcl
run_hook cts

set block [ord::get_db_block]

# Take the SRAMs' clock pins off the clock before the tree is built. The tree
# builder would otherwise put them on a macro tree of their own, clocked well
# ahead of the registers, which costs hold buffers at every SRAM input. Each
# gets a buffer of its own afterwards, beside the nearest leaf buffer of the
# register tree and driven from the same net, so it is clocked with the
# registers; hung on a leaf net itself, its 25 fF slowed that leaf's edges
# past the slew limit.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# build the tree from the clk pin
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 30 -max_sink_slew 60

# Leaf nets of the register tree, by the place of their driver. Only nets
# reached from clk through the tree's buffers count, never one behind a
# clock gate.
set leaves {}
set front [list [[$block findBTerm clk] getNet]]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match {BUF*} [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set leaves [$net getName] [$iterm getAvgXY]
        }
      }
    }
  }
  set front $next
}
puts "flow: [dict size $leaves] leaf nets on the register tree"
set sram_index 0
foreach {iterm old_net} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  dict for {name place} $leaves {
    lassign $place ok leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set leaf_buffer [[[$block findNet $best] getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$sram_index]
  set net [odb::dbNet_create $block clknet_sram_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # stand the buffer just outside the SRAM's pin edge; legalizing moves it
  set sram_box [[$iterm getInst] getBBox]
  set offset [expr {3 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  if {[[$iterm getInst] getOrient] eq "MY"} {
    set buffer_x [expr {[$sram_box xMax] + $offset}]
  } else {
    set buffer_x [expr {[$sram_box xMin] - $offset - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "flow: %s/clk on its own buffer beside %s, %.1f um from the SRAM pin" \
    [[$iterm getInst] getName] [$leaf_buffer getName] [microns $best_distance]]
  incr sram_index
}
run_hook cts_leaves

# Time the ports against the built tree: the constraints read again after
# this flag give each budget its reference pin at the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 4_cts_tree

# setup first, then hold at SS and FF with a margin for the top's flat timing
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
write_stage 4_cts
report_stage 4_cts
report_worst_paths 4_cts
report_clock_tree 4_cts_tree
