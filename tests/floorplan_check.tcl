# Floorplan and scan targets

set level $::env(CHECK_LEVEL)
set passed 0
set failed 0

proc check {name ok {detail ""}} {
  if {$ok} {
    incr ::passed
    puts "check: pass $name"
  } else {
    incr ::failed
    puts "check: FAIL $name $detail"
  }
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts [format "check: %s die %.2f x %.2f um" $level $die_width $die_height]

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# instances by kind
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
proc macros_of {pattern} {
  set found {}
  foreach inst $::macros {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
# DEF keeps no core area, and the rows are cut around the macros: take the
# box of rows and macros together
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set core_box [list [expr {min([lindex $core_box 0], $x0)}] [expr {min([lindex $core_box 1], $y0)}] \
                  [expr {max([lindex $core_box 2], $x1)}] [expr {max([lindex $core_box 3], $y1)}]]
}
lassign $core_box core_left core_bottom core_right core_top
set near 0.01

# port pins: side and position along it
proc pin_places {pattern} {
  set places {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
      lappend places [list [$bterm getName] $x $y [$layer getName]]
    }
  }
  return $places
}
proc side_of {x y} {
  set distances [list [list left $x] [list right [expr {$::die_width - $x}]] [list bottom $y] [list top [expr {$::die_height - $y}]]]
  return [lindex [lsort -real -index 1 $distances] 0 0]
}

# Every pin of a group on one side, within a stretch given as shares of
# that side's length.
proc check_pins {name pattern side from to} {
  set places [pin_places $pattern]
  if {[llength $places] == 0} {
    check "pins $name" 0 "(no pins match $pattern)"
    return
  }
  set length [expr {$side in {top bottom} ? $::die_width : $::die_height}]
  set stray {}
  foreach place $places {
    lassign $place pin x y
    set along [expr {$side in {top bottom} ? $x : $y}]
    if {[side_of $x $y] ne $side || $along < $from * $length - 0.5 || $along > $to * $length + 0.5} {
      lappend stray $pin
    }
  }
  check "pins $name on the $side edge ([llength $places])" [expr {[llength $stray] == 0}] "misplaced: [lrange $stray 0 4]"
}

# no standard cell within a margin of a box
proc check_clear {name box margin} {
  lassign $box x0 y0 x1 y1
  set inside {}
  foreach inst $::cells {
    lassign [box_of $inst] a0 b0 a1 b1
    if {$a0 < $x1 + $margin - $::near && $a1 > $x0 - $margin + $::near && $b0 < $y1 + $margin - $::near && $b1 > $y0 - $margin + $::near} {
      lappend inside [$inst getName]
    }
  }
  check "keep-out $name" [expr {[llength $inside] == 0}] "cells: [lrange $inside 0 4]"
}

# a macro flush with an edge of the core, in the given orientation
proc check_macro {name inst edge half orientation} {
  lassign [box_of $inst] x0 y0 x1 y1
  set flush [expr {$edge eq "west" ? abs($x0 - $::core_left) < 0.3 : abs($x1 - $::core_right) < 0.3}]
  set middle [expr {($::core_bottom + $::core_top) / 2}]
  set in_half [expr {$half eq "north" ? ($y0 + $y1) / 2 > $middle : ($y0 + $y1) / 2 < $middle}]
  check "macro $name on the $edge edge, $half half, $orientation" \
    [expr {$flush && $in_half && [$inst getOrient] eq $orientation}] \
    [format "(%s at %.2f %.2f %s)" [$inst getName] $x0 $y0 [$inst getOrient]]
}

# layers named in the level's setup
proc setup_layers {} {
  set file [open $::env(CHECK_SETUP)]
  set text [read $file]
  close $file
  if {![regexp {set signal_layers M(\d+)-M(\d+)} $text -> low high]} {
    return {}
  }
  return [list $low $high]
}

# ---------------------------------------------------------------------------
if {$level eq "tpc_slice"} {
  # utilization before growth: the core was sized for 54% after it
  set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  check [format "utilization %.1f%% within 42%% to 54%%" [expr {100 * $utilization}]] \
    [expr {$utilization >= 0.42 && $utilization <= 0.54}]

  # SRAMs with their pins facing the centre
  set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macros_of fakeram7_64x256]]
  set header [macros_of fakeram_256x128]
  set tag [macros_of fakeram7_128x64]
  check "four SRAMs" [expr {[llength $banks] == 2 && [llength $header] == 1 && [llength $tag] == 1 && [llength $macros] == 4}]
  if {[llength $banks] == 2 && [llength $header] == 1 && [llength $tag] == 1} {
    set west_bank [expr {[lindex [box_of [lindex $banks 0]] 0] < [lindex [box_of [lindex $banks 1]] 0] ? [lindex $banks 0] : [lindex $banks 1]}]
    set east_bank [expr {$west_bank eq [lindex $banks 0] ? [lindex $banks 1] : [lindex $banks 0]}]
    check_macro "reorder bank" $west_bank west north MY
    check_macro "reorder bank" $east_bank east north R0
    check_macro "header SRAM" $header west south MY
    check_macro "tag SRAM" $tag east south R0
    foreach inst $macros {
      check_clear "around [$inst getName]" [box_of $inst] 1.0
    }
  }

  # pins by interface
  check_pins multicast {ret_*} top 0.25 0.75
  check_pins "line requests" {req_*} top 0.75 0.98
  check_pins grants {gnt_*} top 0.75 0.98
  check_pins control {cfg_*} top 0.02 0.25
  foreach pin {clk rst_n err* sleep_* scan_* test_mode} {
    check_pins $pin $pin top 0.02 0.25
  }
  check_pins "layer 0" {layer0_*} bottom 0.02 0.5
  check_pins "layer 1" {layer1_*} bottom 0.5 0.98

  # layers: signals to M6, supply pins on M6
  set layers [setup_layers]
  check "signal layers end at M6 ($layers)" [expr {[llength $layers] == 2 && [lindex $layers 1] <= 6}]
  set high_pins {}
  foreach place [pin_places *] {
    if {[regexp {M(\d+)} [lindex $place 3] -> number] && $number > 6} {
      lappend high_pins [lindex $place 0]
    }
  }
  check "signal pins on M6 or below" [expr {[llength $high_pins] == 0}] "[lrange $high_pins 0 4]"
  set supply_layers {}
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  check "supply pins on M6 ([lsort -unique $supply_layers])" \
    [expr {[llength $supply_layers] > 0 && [lsort -unique $supply_layers] eq "M6"}]

  set chain_count 8
  set first_port 0
}

# ---------------------------------------------------------------------------
if {$level eq "tpc_top"} {
  check [format "die 2:1 (%.1f x %.1f)" $die_width $die_height] [expr {abs($die_width / $die_height - 2.0) < 0.01}]

  # four slices in R0 in a row along the south edge, narrow channels
  set slices [lsort -real -index 1 [lmap inst [macros_of tpc_slice] { list $inst [lindex [box_of $inst] 0] }]]
  check "four slices" [expr {[llength $slices] == 4}]
  set lowest [expr {[llength $slices] ? [lindex [box_of [lindex $slices 0 0]] 1] : 0}]
  for {set index 0} {$index < [llength $slices]} {incr index} {
    set inst [lindex $slices $index 0]
    lassign [box_of $inst] x0 y0 x1 y1
    check "slice [$inst getName] in R0 in the row" [expr {[$inst getOrient] eq "R0" && abs($y0 - $lowest) < 0.01}]
    if {$index > 0} {
      set channel [expr {$x0 - [lindex [box_of [lindex $slices [expr {$index - 1}] 0]] 2]}]
      check [format "channel of %.2f um at most 12 um" $channel] [expr {$channel > 0 && $channel <= 12.0}]
      set blocked 0
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[um [$box xMin]] <= $x0 - $channel + 0.01 && [um [$box xMax]] >= $x0 - 0.01} {
          set blocked 1
        }
      }
      check "placement blockage in the channel west of [$inst getName]" $blocked
    }
  }
  set band [expr {$lowest - $core_bottom}]
  check [format "layer port band of %.1f um below the slices (about 20)" $band] [expr {$band >= 15 && $band <= 30}]

  # staging SRAMs upright at the north edge, pins facing the centre
  set staging [lsort -real -index 1 [lmap inst [macros_of fakeram7_256x256] { list $inst [lindex [box_of $inst] 0] }]]
  check "two staging SRAMs" [expr {[llength $staging] == 2}]
  if {[llength $staging] == 2} {
    set west [lindex $staging 0 0]
    set east [lindex $staging 1 0]
    lassign [box_of $west] wx0 wy0 wx1 wy1
    lassign [box_of $east] ex0 ey0 ex1 ey1
    check "staging SRAMs at the north edge" [expr {abs($wy1 - $core_top) < 0.3 && abs($ey1 - $core_top) < 0.3}]
    check "staging SRAMs either side of the centre, pins facing it" \
      [expr {$wx1 < $die_width / 2 && $ex0 > $die_width / 2 && [$west getOrient] eq "MY" && [$east getOrient] eq "R0"}]
    set strip_top [expr {min($wy0, $ey0)}]
    set slice_top [expr {[llength $slices] ? [lindex [box_of [lindex $slices 0 0]] 3] : 0}]
    check [format "bus band of %.1f um under the staging SRAMs (about 25)" [expr {$strip_top - $slice_top}]] \
      [expr {$strip_top - $slice_top >= 25}]
  }
  check "in-flight register file" [expr {[llength [macros_of fakeregfile_128x64]] == 1}]

  # PLL at the west end of the strip, its keep-out free of cells
  set plls [macros_of tpc_pll]
  check "one PLL" [expr {[llength $plls] == 1}]
  if {[llength $plls] == 1} {
    lassign [box_of $plls] px0 py0 px1 py1
    check "PLL at the west end of the strip" [expr {$px0 - $core_left < 5 && $py0 >= $slice_top}]
    check_clear "PLL abstract" [box_of $plls] 0.0
    set pll_box [[lindex $plls 0] getBBox]
    set crossing 0
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box xMin] < [$pll_box xMax] && [$box xMax] > [$pll_box xMin] && [$box yMin] < [$pll_box yMax] && [$box yMax] > [$pll_box yMin]} {
            incr crossing
          }
        }
      }
    }
    check "core straps stop at the PLL keep-out ($crossing shapes inside)" [expr {$crossing == 0}]
    set pll_pins 0
    foreach net_name {VDD_PLL VSS_PLL} {
      set bterm [$block findBTerm $net_name]
      if {$bterm ne "NULL" && [llength [$bterm getBPins]] > 0} {
        incr pll_pins
      }
    }
    check "VDD_PLL and VSS_PLL have their own bump pins" [expr {$pll_pins == 2}]
  }
  foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
      check "macro [$inst getName] R0 or MY" 0 [$inst getOrient]
    }
  }

  # pins by interface
  check_pins AXI {axi_*} top 0.35 0.65
  for {set layer 0} {$layer < 8} {incr layer} {
    if {[llength $slices] == 4} {
      set slice_box [box_of [lindex $slices [expr {$layer / 2}] 0]]
      set from [expr {([lindex $slice_box 0] + ($layer % 2) * ([lindex $slice_box 2] - [lindex $slice_box 0]) / 2) / $die_width}]
      set to [expr {$from + ([lindex $slice_box 2] - [lindex $slice_box 0]) / 2 / $die_width}]
      check_pins "layer $layer" "layer${layer}_*" bottom $from $to
    }
  }
  foreach pin {ahb_* ref_clk core_clk_out fab_clk test_clk core_rst_n fab_rst_n test_mode scan_en scan_in* scan_out*} {
    check_pins $pin $pin left 0.0 1.0
  }

  # layers: signals to M7, M8 and M9 for power only
  set layers [setup_layers]
  check "signal layers end at M7 ($layers)" [expr {[llength $layers] == 2 && [lindex $layers 1] <= 7}]
  set high_pins {}
  foreach place [pin_places *] {
    if {[regexp {M(\d+)} [lindex $place 3] -> number] && $number > 7 && ![string match V* [lindex $place 0]]} {
      lappend high_pins [lindex $place 0]
    }
  }
  check "signal pins on M7 or below" [expr {[llength $high_pins] == 0}] "[lrange $high_pins 0 4]"

  set chain_count 8
  set first_port 32
}

# ---------------------------------------------------------------------------
# scan chains: the record against the netlist of the DEF

# the net behind the buffers that repair put on a net
# Trace a net back through buffers and inverters, which the repairs insert
# on chain links; an odd count of inverters breaks the link.
proc source_net {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName] master]} {
      break
    }
    if {$master eq "INV"} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$inversions % 2} {
    return "inverted $net"
  }
  return $net
}
set file [open $::env(CHECK_CHAINS)]
gets $file
set chains [dict create]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] chain position instance cell root
  dict lappend chains $chain [list $instance $cell $root]
}
close $file
check "$chain_count chains" [expr {[dict size $chains] == $chain_count}]

set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set recorded 0
dict for {chain members} $chains {
  set port_index [expr {$first_port + $chain}]
  set flops [lsearch -all -inline -not -index 1 $members DLL*]
  incr recorded [llength $flops]
  check "chain $chain has at most 1000 flops ([llength $flops])" [expr {[llength $flops] <= 1000}]
  check "chain $chain does not end on a synchronizer's first stage" \
    [expr {![string match {*_sync.stage1*} [lindex $members end 0]]}]

  # each element's scan input is the output of the one before
  set feed [[$block findBTerm "scan_in\[$port_index\]"] getNet]
  set broken {}
  set previous_root ""
  foreach member $members {
    lassign $member name cell root
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend broken "$name missing"
      break
    }
    set input [expr {[string match DLL* $cell] ? "D" : "SI"}]
    if {[source_net [[$inst findITerm $input] getNet]] ne $feed} {
      lappend broken $name
    }
    if {![string match DLL* $cell] && $previous_root ne "" && $root ne $previous_root} {
      lappend broken "$name crosses from $previous_root without a lockup"
    }
    if {[string match DLL* $cell]} {
      set previous_root ""
    } else {
      set previous_root $root
    }
    set feed [[$inst findITerm [expr {[string match DLL* $cell] ? "Q" : "QN"}]] getNet]
  }
  set out_net [source_net [[$block findBTerm "scan_out\[$port_index\]"] getNet]]
  check "chain $chain stitched from scan_in\[$port_index\] to scan_out\[$port_index\]" \
    [expr {[llength $broken] == 0 && $out_net eq $feed}] "[lrange $broken 0 3]"
}
check "every scan flop in one chain ($recorded of $scan_flops)" [expr {$recorded == $scan_flops}]

set reset_sync_scanned 0
foreach inst $cells {
  if {[string match {*reset_sync*} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    incr reset_sync_scanned
  }
}
check "reset synchronizer flops are not scan flops" [expr {$reset_sync_scanned == 0}]

puts "floorplan check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
