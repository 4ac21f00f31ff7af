# Path search pace of the routed top

set layout $::env(PACE_LAYOUT)
set constraints $::env(PACE_CONSTRAINTS)
set mode $::env(PACE_MODE)
set tree $::env(PACE_TREE)
set steps $::env(PACE_STEPS)
puts "pace: $layout, $mode mode, $constraints constraints, tree $tree, steps $steps"

set started [clock milliseconds]
proc elapsed {} {
  format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# Leave out the kit's warnings on output timing groups, and the warning on
# async clocks without a common period, which each search repeats while the
# crossing bounds are held back.
suppress_message STA 1212
suppress_message STA 1010

# libraries, layout and parasitics
foreach lib $::env(PACE_LIBS) {
  read_liberty $lib
}
foreach lef $::env(PACE_LEFS) {
  read_lef $lef
}
read_def $::env(PACE_DEF)
read_spef $::env(PACE_SPEF)
puts "pace: read in [elapsed] s"

# Time as sign-off does: on-chip variation, with recovery, removal and
# clock gating checks.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Split the SDC into its blocks of lines, each a list of commands with the
# line each starts on. Exceptions are held back and applied one at a time.
set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path}
set sdc [open $::env(PACE_SDC)]
set blocks {}
set block {}
set title ""
set command ""
set number 0
while {[gets $sdc line] >= 0} {
  incr number
  if {$command eq "" && [string trim $line] eq ""} {
    if {[llength $block]} {
      lappend blocks [list $title $block]
    }
    set block {}
    set title ""
    continue
  }
  if {$command eq "" && [string match "#*" [string trim $line]]} {
    if {$title eq ""} {
      set title [string trim [string range [string trim $line] 1 end]]
    }
    continue
  }
  if {$command eq ""} {
    set first $number
    if {$title eq ""} {
      set title [lindex [split [string trim $line]] 0]
    }
  }
  append command $line "\n"
  if {[info complete $command]} {
    set text [string trim $command]
    lappend block [list $first [lindex [split $text] 0] $text]
    set command ""
  }
}
close $sdc
if {$command ne ""} {
  error "pace: the SDC ends inside a command that starts on line $first"
}
if {[llength $block]} {
  lappend blocks [list $title $block]
}

# probes: one bit of each interface
set probes {}
foreach {interface port} $::env(PACE_PROBES) {
  set found [get_ports -quiet $port]
  if {[llength $found] != 1} {
    error "pace: port $port of $interface is not in the layout"
  }
  lappend probes $interface $found
}

set table [open $::env(PACE_TABLE) w]
puts $table [join {layout mode constraints tree stage interface port query paths seconds tags tag_groups arrivals} \t]

# Time the audit's kind of search from each input probe and to each output
# probe, after a full update that is timed on its own.
proc measure {stage} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set start [clock microseconds]
  with_output_to_variable worst {report_worst_slack -max -digits 1}
  set seconds [expr {([clock microseconds] - $start) / 1e6}]
  set counts [list [sta::tag_count] [sta::tag_group_count] [sta::path_count]]
  puts [format "pace: %-52s update %7.2f s, %s, %d tags in %d groups, %d arrivals" $stage $seconds [string trim $worst] {*}$counts]
  puts $::table [join [list $::layout $::mode $::constraints $::tree $stage all - update - [format %.3f $seconds] {*}$counts] \t]
  foreach {interface port} $::probes {
    set name [get_full_name $port]
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set start [clock microseconds]
    if {[catch {find_timing_paths -path_delay min_max $option $port} ends]} {
      error "pace: find_timing_paths $option $name failed at $stage: $ends"
    }
    set seconds [expr {([clock microseconds] - $start) / 1e6}]
    puts [format "pace: %-52s %-7s %-5s %-20s %3d paths %7.2f s" $stage $interface $option $name [llength $ends] $seconds]
    puts $::table [join [list $::layout $::mode $::constraints $::tree $stage $interface $name $option [llength $ends] [format %.3f $seconds] - - -] \t]
  }
  flush $::table
}

# Budgets count from the mean clock arrival once the tree is built, as at
# sign-off, or from the ideal clock edge without it.
set ::clock_tree_built $tree

# Apply the SDC block by block, with its exceptions held back.
set held {}
foreach entry $blocks {
  lassign $entry title commands
  set applied 0
  foreach item $commands {
    lassign $item first word text
    if {$word in $exception_commands} {
      lappend held [list $title $first $word $text]
      continue
    }
    if {[catch {uplevel #0 $text} message]} {
      error "pace: SDC line $first: $message"
    }
    incr applied
  }
  if {$applied && $steps eq "blocks" && [llength [all_clocks]]} {
    measure "block $title"
  }
}
puts "pace: SDC read in [elapsed] s, [llength $held] exceptions held back"
measure "exceptions off"

# Add the held exceptions one at a time.
set count 0
foreach entry $held {
  lassign $entry title first word text
  if {[catch {uplevel #0 $text} message]} {
    error "pace: SDC line $first: $message"
  }
  incr count
  if {$steps eq "blocks" && $count < [llength $held]} {
    measure "+ line $first ($word, $title)"
  }
}
measure "exceptions on"

# Paths for the comparison of two SDCs: every path between two clocks, the
# worst of each unique path to each endpoint, and the worst slack of every
# endpoint.
set paths [open $::env(PACE_PATHS) w]
set clocks [lmap clock [all_clocks] {
  if {[get_property $clock is_virtual] || [get_property $clock is_generated]} continue
  get_full_name $clock
}]
foreach from $clocks {
  foreach to $clocks {
    if {$from eq $to} continue
    foreach side {max min} {
      set ends [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
      set bounded 0
      set worst ""
      foreach end $ends {
        set kind [expr {[$end is_path_delay] ? "bounded" : "clocked"}]
        set slack [get_property $end slack]
        incr bounded [expr {$kind eq "bounded"}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        puts $paths [join [list crossing $from $to $side [get_full_name [get_property $end startpoint]] \
          [get_full_name [get_property $end endpoint]] $kind [format %.3f $slack]] \t]
      }
      set endpoints [llength [lsort -unique [lmap end $ends { get_full_name [get_property $end endpoint] }]]]
      puts [format "pace: crossing %s to %s %s: %d paths to %d endpoints, %d bounded, worst slack %s" \
        $from $to $side [llength $ends] $endpoints $bounded [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
    }
  }
}
set count 0
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  puts $paths [join [list endpoint $name [get_property $pin slack_max] [get_property $pin slack_min]] \t]
  incr count
}
puts "pace: $count endpoints written"
close $paths
close $table
puts "pace: done in [elapsed] s"
