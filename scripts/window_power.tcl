# Power of one activity window

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design tpc_top

# clocks through their built trees
if {$::env(POWER_ROUTED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(POWER_SDC)
if {$::env(POWER_ROUTED)} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}

# parasitics of each slice copy, then of the top
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $instance $::env(POWER_SLICE_SPEF)
}
read_spef $::env(POWER_TOP_SPEF)
puts "power: parasitics begin"
report_parasitic_annotation
puts "power: parasitics end"

# activity of the window
set activity $::env(POWER_ACTIVITY)
if {[string match *.saif $activity]} {
  read_saif -scope $::env(POWER_SCOPE) $activity
} else {
  read_vcd -scope $::env(POWER_SCOPE) $activity
}

# pins by the source of their activity
puts "power: annotation begins"
report_activity_annotation
puts "power: annotation ends"

# power by group, in watts
puts "power: report begins"
report_power -digits 9
puts "power: report ends"
