# Top set-up

source $::env(FLOW_DIR)/common.tcl

set design tpc_top
set corner $::env(CORNER)
set view [string tolower $corner]

# SRAMs of the top, the slice's abstract and the PLL's views
set macro_masters {fakeram7_256x256 fakeregfile_128x64}
set lefs [cell_lefs]
set libraries [cell_libraries $corner]
foreach master $macro_masters {
  lappend lefs $platform_dir/lef/$master.lef
  lappend libraries $platform_dir/lib/NLDM/$master.lib
}
lappend lefs $::env(SLICE_VIEW_DIR)/tpc_slice.lef $::env(PLL_VIEW_DIR)/tpc_pll.lef
lappend libraries $::env(SLICE_VIEW_DIR)/tpc_slice_$view.lib
if {[file exists $::env(PLL_VIEW_DIR)/tpc_pll_$view.lib]} {
  lappend libraries $::env(PLL_VIEW_DIR)/tpc_pll_$view.lib
}
load_design $design $lefs $libraries

# The platform gives M8 and M9 no resistance; these are the extraction
# rules' values, needed once the mesh runs there.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# layers: signals up to M7, M8 and M9 for power alone
set signal_layers M2-M7
set clock_layers M4-M7
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
