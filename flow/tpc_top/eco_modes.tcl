# Top hold ECO under both modes at once

# The shift-mode stages pad only pins that no functional path uses. Some
# shift-mode hold misses lie on paths that functional mode uses too: from
# the AXI and layer inputs into the AXI master's beat registers and the
# slices' response-ready pins, whose setup also binds. Here both modes are
# timed in one session, each at SS and FF, and the hold repair adds delay
# only where every functional and shift scene keeps 10 ps of setup.
set eco_name 5_5_eco_modes
set eco_start 5_4_eco_shift
source $::env(FLOW_DIR)/tpc_top/eco_common.tcl

set shift_sdc $::env(SHIFT_SDC)
set mode_scenes {func_ss func_ff shift_ss shift_ff}

# Functional constraints under the name func, shift constraints under
# shift, and a scene for each mode and corner on the given extraction.
# The budgets in each mode's constraints count from that mode's tree, so
# each mode has its scenes before its constraints are read.
proc define_mode_scenes {spef suffix} {
  read_spef -name rc$suffix $spef
  foreach mode {func shift} {
    set_mode $mode
    foreach corner {SS FF} {
      define_scene ${mode}_[string tolower $corner]$suffix -mode $mode \
        -liberty [top_libraries $corner] -spef rc$suffix
    }
  }
  read_sdc -mode func $::env(SDC)
  set_mode func
  set_propagated_clock [all_clocks]
  read_sdc -mode shift $::shift_sdc
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}

proc report_mode_scenes {label suffix} {
  foreach scene $::mode_scenes {
    puts [format "eco: %s, %s setup %.1f ps, hold %.1f ps" $label $scene \
      [sta::worst_slack -max -scene $scene$suffix] [sta::worst_slack -min -scene $scene$suffix]]
  }
}

define_mode_scenes $build_dir/$eco_start.spef ""
report_mode_scenes "before" ""

# Functional setup is repaired here too, to 10 ps in hand. In run 044 this
# session read functional setup at SS 1.4 ps above nothing while sign-off
# read 0.9 ps below, and the single-mode session of the stage before read
# 8.0 ps: the budgets' reference register is chosen across every scene
# loaded, and this session, with all four, comes nearest to sign-off's one
# corner at a time.
set before [cell_states]
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 5
report_mode_scenes "setup repaired" ""
repair_timing -hold -hold_margin 8 -setup_margin 10
repair_design
report_mode_scenes "repaired, before routing" ""
if {[route_changes $before] > 0} {
  extract_rc
  write_spef $build_dir/$eco_name.spef
  define_mode_scenes $build_dir/$eco_name.spef _routed
  report_mode_scenes "routed" _routed
} else {
  file copy -force $build_dir/$eco_start.spef $build_dir/$eco_name.spef
}
check_antennas -report_file $build_dir/${eco_name}_antennas.rpt
write_stage $eco_name
report_stage $eco_name
