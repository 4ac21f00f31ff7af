# Path classes of the top

# The top's slack splits by where a path starts and ends: between the top's
# own registers and ports, into a slice pin, or out of one. Paths at a slice
# pin carry that slice's abstract, so they move with the slice's views.
proc slice_pin {pin} {
  set instance [get_property $pin instance]
  if {$instance eq ""} {
    return 0
  }
  return [string match tpc_slice [get_property $instance ref_name]]
}

proc report_path_classes {stage {corner ""}} {
  set options [list -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 100 -sort_by_slack]
  if {$corner ne ""} {
    lappend options -corner $corner
  }
  set worst [dict create own {} into_slice {} from_slice {}]
  foreach end [find_timing_paths {*}$options] {
    set from [get_property $end startpoint]
    set to [get_property $end endpoint]
    if {[slice_pin $to]} {
      set class into_slice
    } elseif {[slice_pin $from]} {
      set class from_slice
    } else {
      set class own
    }
    if {[llength [dict get $worst $class]] < 5} {
      dict lappend worst $class [list [get_property $end slack] [get_full_name $from] [get_full_name $to]]
    }
  }
  set file [open $::build_dir/${stage}_classes.rpt w]
  foreach class {own into_slice from_slice} {
    set paths [dict get $worst $class]
    set first [expr {[llength $paths] ? [format %.1f [lindex $paths 0 0]] : "over 100"}]
    puts $file "$class: worst setup slack $first ps"
    puts "report: $stage $class worst setup slack $first ps"
    foreach path $paths {
      puts $file [format "  %8.1f  %s -> %s" {*}$path]
    }
  }
  close $file
}
