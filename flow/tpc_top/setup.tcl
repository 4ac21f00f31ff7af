# Top set-up

source $::env(FLOW_DIR)/common.tcl

set design tpc_top
set corner $::env(CORNER)
set view [string tolower $corner]

# SRAMs of the top, the slice's abstract and the PLL's views
set macro_masters {fakeram7_256x256 fakeregfile_128x64}
set lefs [cell_lefs]
foreach master $macro_masters {
  lappend lefs $platform_dir/lef/$master.lef
}
lappend lefs $::env(SLICE_VIEW_DIR)/tpc_slice.lef $::env(PLL_VIEW_DIR)/tpc_pll.lef

# Liberty of one corner: cells, SRAMs (typical only), slice and PLL
proc top_libraries {corner} {
  set view [string tolower $corner]
  set files [cell_libraries $corner]
  foreach master $::macro_masters {
    lappend files $::platform_dir/lib/NLDM/$master.lib
  }
  lappend files $::env(SLICE_VIEW_DIR)/tpc_slice_$view.lib
  if {[file exists $::env(PLL_VIEW_DIR)/tpc_pll_$view.lib]} {
    lappend files $::env(PLL_VIEW_DIR)/tpc_pll_$view.lib
  }
  return $files
}

# Stages that repair setup and hold together load SS and FF side by side
# (CORNERS="SS FF"); the others load one corner.
set corners [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
  foreach each $corners {
    foreach file [top_libraries $each] {
      read_liberty -corner [string tolower $each] $file
    }
  }
  load_design $design $lefs {}
} else {
  load_design $design $lefs [top_libraries $corner]
}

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
