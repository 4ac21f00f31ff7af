# Slice set-up

source $::env(FLOW_DIR)/common.tcl

set design tpc_slice
set corner $::env(CORNER)

# macros of the slice
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeram7_128x64}

# libraries
set lefs [cell_lefs]
set libraries [cell_libraries $corner]
foreach master $macro_masters {
  lappend lefs $platform_dir/lef/$master.lef
  lappend libraries $platform_dir/lib/NLDM/$master.lib
}
load_design $design $lefs $libraries

# layers: signals up to M6, where the supply pins are too
set signal_layers M2-M6
set clock_layers M4-M6
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
