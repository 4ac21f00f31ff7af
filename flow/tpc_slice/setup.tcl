# Slice set-up

source $::env(FLOW_DIR)/common.tcl

set design tpc_slice
set corner $::env(CORNER)

# macros of the slice
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeram7_128x64}

# libraries, of one corner or of those that CORNERS lists
set lefs [cell_lefs]
foreach master $macro_masters {
  lappend lefs $platform_dir/lef/$master.lef
}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set corner_libraries [dict create]
foreach name $corners {
  set files [cell_libraries $name]
  foreach master $macro_masters {
    lappend files $platform_dir/lib/NLDM/$master.lib
  }
  dict set corner_libraries [string tolower $name] $files
}
if {[llength $corners] == 1} {
  set libraries [dict get $corner_libraries [string tolower $corner]]
  unset corner_libraries
  load_design $design $lefs $libraries
} else {
  load_design $design $lefs {}
}

# layers: signals up to M6, where the supply pins are too
set signal_layers M2-M6
set clock_layers M4-M6
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
