# Slice utilization and slice channels

set level $::env(AREA_LEVEL)
set failed 0
set passed 0

proc verdict {ok text} {
  if {$ok} {
    incr ::passed
    puts "area: PASS $text"
  } else {
    incr ::failed
    puts "area: FAIL $text"
  }
}

proc finish {} {
  puts "area: $::passed passed, $::failed failed"
  exit [expr {$::failed ? 1 : 0}]
}

# read the layout
foreach lef $::env(AREA_LEFS) {
  if {![file exists $lef]} {
    verdict 0 "no LEF $lef"
    finish
  }
  read_lef $lef
}
if {![file exists $::env(AREA_DEF)]} {
  verdict 0 "no layout $::env(AREA_DEF)"
  finish
}
read_def $::env(AREA_DEF)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
puts "area: $level from $::env(AREA_DEF)"

proc microns {value} {
  return [expr {double($value) / $::units}]
}

if {$level eq "tpc_slice"} {
  # Count cells, taps and macros over the core, as report_design_area does,
  # and leave out fill and decap, which the target is stated without.
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set used 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
  }
  set target [expr {double($::env(AREA_UTILIZATION))}]
  set utilization [expr {100.0 * $used / $core_area}]

  # The target is a whole percent, so the reading must round to it.
  verdict [expr {abs($utilization - $target) < 0.5}] \
    [format "slice utilization %.1f%% (target %g%%, 53.5%% to 54.5%% at its precision): %.1f um2 of %d instances over a core of %.1f um2" \
       $utilization $target $used $cells $core_area]
}

if {$level eq "tpc_top"} {
  # the slices from west to east, and the gaps between them
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tpc_slice"} {
      set box [$inst getBBox]
      lappend slices [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [$inst getName]]
    }
  }
  set slices [lsort -real -index 0 $slices]
  set limit [expr {double($::env(AREA_CHANNEL))}]
  verdict [expr {[llength $slices] == 4}] "[llength $slices] slices in the top (4)"
  for {set index 1} {$index < [llength $slices]} {incr index} {
    lassign [lindex $slices [expr {$index - 1}]] west_x0 west_x1 west_y west_name
    lassign [lindex $slices $index] east_x0 east_x1 east_y east_name
    set channel [expr {$east_x0 - $west_x1}]
    verdict [expr {$channel > 0 && $channel <= $limit && abs($east_y - $west_y) < 0.001}] \
      [format "channel %s to %s %.3f um (at most %g um), both at y %.3f and %.3f" \
         $west_name $east_name $channel $limit $west_y $east_y]
  }
}

finish
