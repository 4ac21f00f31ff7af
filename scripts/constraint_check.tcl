# Constraints of the routed top, read flat with its four slices in one mode
#
# Prints "cc:" lines that scripts/constraint_check.py judges: the clocks,
# uncertainties, port delays, drivers and loads that the SDC sets, whether
# each exception matches a path while no exception is applied, and, with
# every exception applied, which ports lack a delay, which registers lack a
# clock or have two, whether there are loops or unexpanded generated clocks,
# which endpoints are unconstrained and which registers see no clock edge.
# The SEQ views must be the ones with the clock gates mended, or in shift
# mode every register behind the root clock gates is listed.

set mode $::env(CC_MODE)
puts "cc: mode $mode"

foreach lib $::env(CC_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CC_NETLISTS) {
  read_verilog $netlist
}
link_design tpc_top

proc names {objects} {
  set result {}
  foreach object $objects {
    lappend result [get_full_name $object]
  }
  return $result
}

# Record what the SDC sets, then let the real command set it. Exceptions
# are only recorded here, and applied once each has been matched.
set ::cc_exceptions {}
set ::cc_generated_sources {}
foreach command {set_input_delay set_output_delay set_clock_uncertainty set_driving_cell set_load
                 create_generated_clock
                 set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing} {
  rename ::$command ::cc_real_$command
}
proc record_delay {kind args} {
  set value [lindex $args end-1]
  set ports [lindex $args end]
  set side both
  if {"-max" in $args} { set side max }
  if {"-min" in $args} { set side min }
  set clock -
  set index [lsearch -exact $args -clock]
  if {$index >= 0} {
    set clock [lindex $args [expr {$index + 1}]]
    catch {set clock [get_full_name $clock]}
  }
  foreach port [names $ports] {
    puts "cc: $kind $port $side $value $clock"
  }
}
proc set_input_delay {args} {
  record_delay input_delay {*}$args
  uplevel 1 [list cc_real_set_input_delay {*}$args]
}
proc set_output_delay {args} {
  record_delay output_delay {*}$args
  uplevel 1 [list cc_real_set_output_delay {*}$args]
}
proc set_clock_uncertainty {args} {
  set value [lindex $args end-1]
  set side both
  if {"-setup" in $args} { set side setup }
  if {"-hold" in $args} { set side hold }
  foreach clock [names [lindex $args end]] {
    puts "cc: uncertainty $clock $side $value"
  }
  uplevel 1 [list cc_real_set_clock_uncertainty {*}$args]
}
proc set_driving_cell {args} {
  set index [lsearch -exact $args -lib_cell]
  set cell [lindex $args [expr {$index + 1}]]
  foreach port [names [lindex $args end]] {
    puts "cc: driver $port $cell"
  }
  uplevel 1 [list cc_real_set_driving_cell {*}$args]
}
proc set_load {args} {
  set value [lindex $args end-1]
  foreach port [names [lindex $args end]] {
    puts "cc: load $port $value"
  }
  uplevel 1 [list cc_real_set_load {*}$args]
}
proc create_generated_clock {args} {
  set fields {}
  foreach key {-name -source -master_clock} {
    set value -
    set index [lsearch -exact $args $key]
    if {$index >= 0} {
      set value [lindex $args [expr {$index + 1}]]
      catch {set value [join [names $value] ,]}
    }
    lappend fields $value
  }
  lassign $fields name source master
  puts "cc: generated $name source $source master $master on [join [names [lindex $args end]] ,]"
  if {$source ne "-"} {
    lappend ::cc_generated_sources {*}[split $source ,]
  }
  uplevel 1 [list cc_real_create_generated_clock {*}$args]
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing} {
  proc $command {args} [format {lappend ::cc_exceptions [list %s $args]} $command]
}

set ::clock_tree_built 1
read_sdc $::env(CC_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# ports, and those that this mode's constants hold
foreach port [all_inputs] {
  puts "cc: port input [get_full_name $port]"
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    puts "cc: held [get_full_name $port]"
  }
}
foreach port [all_outputs] {
  puts "cc: port output [get_full_name $port]"
}

# clocks as defined, and the ports that are their sources
set ::cc_clock_ports {}
foreach clock [all_clocks] {
  puts [format "cc: clock %s period %s virtual %d propagated %d" [get_full_name $clock] \
    [get_property $clock period] [get_property $clock is_virtual] [get_property $clock is_propagated]]
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] ne ""} {
      lappend ::cc_clock_ports [get_full_name $source]
      puts "cc: clock_port [get_full_name $source] [get_full_name $clock]"
    }
  }
}

# Trace each generated clock's source pin back to where its paths start, so
# that a test mux output shows both of its clocks and its select.
foreach source $::cc_generated_sources {
  set starts [names [get_fanin -to [get_pins $source] -flat -startpoints_only -trace_arcs all]]
  puts "cc: source_starts $source [lsort $starts]"
}

# Each exception must name its ends and match a path while it is not applied.
set number 0
foreach exception $::cc_exceptions {
  lassign $exception command arguments
  incr number
  set query {}
  set delay min_max
  set named 0
  set words $arguments
  set text {}
  while {[llength $words]} {
    set words [lassign $words word]
    switch -- $word {
      -from - -to - -through {
        set words [lassign $words objects]
        lappend query $word $objects
        lappend text $word [names $objects]
        incr named
      }
      -setup { set delay max; lappend text $word }
      -hold { set delay min; lappend text $word }
      -ignore_clock_latency - -start - -end { lappend text $word }
      default {
        if {[string is double -strict $word]} {
          lappend text $word
        } elseif {$command eq "set_disable_timing"} {
          lappend text [names $word]
          incr named
        } else {
          puts "cc: exception $number $command unread {$word}"
          set query {}
          set named -1
          break
        }
      }
    }
  }
  if {$named < 0} continue
  if {$command eq "set_disable_timing"} {
    puts "cc: exception $number $command paths - named $named $text"
    continue
  }
  if {$named == 0} {
    puts "cc: exception $number $command paths 0 named 0 $text"
    continue
  }
  if {$command eq "set_max_delay"} {
    foreach {key objects} $query {
      set way [dict get {-from input -to output -through through} $key]
      foreach object $objects {
        # ports alone, not a clock that shares a port's name
        if {![catch {get_property $object direction}]} {
          puts "cc: bounded $way [get_full_name $object]"
        }
      }
    }
  }
  set paths [llength [find_timing_paths {*}$query -path_delay $delay -unconstrained -group_path_count 1 -endpoint_path_count 1]]
  puts "cc: exception $number $command paths $paths named $named $text"
}

# apply every exception as the SDC gives it
foreach exception $::cc_exceptions {
  lassign $exception command arguments
  cc_real_$command {*}$arguments
}

# Time the design with every exception in place before asking what is left
# out, since the timer finds arrivals only when a report asks for them.
find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1

# What the timer leaves out, other than pins that this mode's constants hold.
proc constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}
foreach {kind flags} {input_delay {1 0 0 0 0 0 0} output_delay {0 1 0 0 0 0 0} multiple_clock {0 0 1 0 0 0 0}
                      no_clock {0 0 0 1 0 0 0} loop {0 0 0 0 0 1 0}
                      generated_clock {0 0 0 0 0 0 1}} {
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach label [lrange $finding 1 end] {
      set pin [get_pins -quiet $label]
      if {$pin eq "" && [get_ports -quiet $label] ne ""} {
        set pin [sta::get_port_pin [get_ports $label]]
      }
      set held [expr {$pin ne "" && [constant $pin]}]
      puts "cc: unconstrained $kind $label held $held"
    }
  }
}

# An endpoint is bounded when every path into it ends on a set_max_delay,
# as for an asynchronous input with a bound. More paths than are listed
# leave it undecided, which counts as unconstrained.
proc bounded {object} {
  set path_ends [find_timing_paths -to $object -path_delay max -unconstrained \
                   -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
  if {[llength $path_ends] == 0 || [llength $path_ends] >= 1000} {
    return 0
  }
  foreach path_end $path_ends {
    if {![$path_end is_path_delay]} {
      return 0
    }
  }
  return 1
}

proc endpoint {query label} {
  set object [get_pins -quiet $label]
  if {$object eq ""} {
    set object [get_ports -quiet $label]
  }
  if {$object eq ""} {
    set kind unknown
  } elseif {$label in $::cc_clock_ports} {
    set kind clock_output
  } elseif {[bounded $object]} {
    set kind bounded
  } else {
    set kind unconstrained
  }
  puts "cc: endpoint $query $label $kind"
}

# unconstrained endpoints as check_setup lists them
set listed 0
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach label [lrange $finding 1 end] {
    endpoint check_setup $label
    incr listed
  }
}
puts "cc: check_setup listed $listed unconstrained endpoints"

# Ask the path search for an unconstrained path into each output port. It
# gives one only to an endpoint that has no constrained path.
set asked 0
foreach port [all_outputs] {
  incr asked
  foreach path_end [find_timing_paths -to $port -path_delay max -unconstrained] {
    if {[$path_end is_unconstrained]} {
      endpoint path [get_full_name $port]
      break
    }
  }
}
puts "cc: path search asked $asked output ports"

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

# Registers whose clock pin does not see the edge they act on have checks
# that no clock times.
set timed 0
set untimed 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set edges [active_edges $pin]
  set seen [llength $edges]
  foreach edge $edges {
    if {[get_property $pin arrival_max_$edge] in {INF -INF}} {
      set seen 0
    }
  }
  if {$seen} {
    incr timed
  } else {
    incr untimed
    puts "cc: untimed [get_full_name $pin] [join $edges /]"
  }
}
puts "cc: registers timed $timed untimed $untimed"
puts "cc: end"
