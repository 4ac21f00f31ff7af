# Top floorplan

source $::env(FLOW_DIR)/tpc_top/setup.tcl

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270
# Macros with M4 pins stand on a row pair, which is also a whole number of
# M4 tracks (2.16 um = 8 rows = 45 tracks), so their pins meet the tracks.
set macro_y_grid 2.16
set slice_x_grid 0.432
set edge_margin 2.16
set channel 10.0
set band 20.0
set bus_band 25.0
set strip_least 120.0
set axi_gap 60.0

proc height_of {inst} { return [microns [[$inst getMaster] getHeight]] }
proc width_of {inst} { return [microns [[$inst getMaster] getWidth]] }

set slices [instances_of tpc_slice]
set staging [instances_of fakeram7_256x256]
set inflight [instances_of fakeregfile_128x64]
set pll [instances_of tpc_pll]
if {[llength $slices] != 4 || [llength $staging] != 2 || [llength $inflight] != 1 || [llength $pll] != 1} {
  error "top floorplan: expected four slices, two staging SRAMs, one register file and one PLL"
}

# The row of slices sets the width. Each slice origin sits on a grid that
# every vertical layer's tracks share, so that the slices' pins meet the
# top's tracks; that leaves channels of 10 to 10.4 um.
set slice_width [width_of [lindex $slices 0]]
set slice_height [height_of [lindex $slices 0]]
set slice_pitch [snap_up [expr {$slice_width + $channel}] $slice_x_grid]
set row_width [expr {3 * $slice_pitch + $slice_width}]

# The die is 2:1. The strip above the slices must hold the 84 um staging
# SRAMs upright with the bus band beneath them, and widens the die if the
# row of slices alone does not give it that height.
set die_height [snap_up [expr {($row_width + 2 * $edge_margin) / 2}] $row_height]
set least_height [expr {2 * $edge_margin + $band + $slice_height + $strip_least}]
if {$die_height < $least_height} {
  set die_height [snap_up $least_height $row_height]
}
set die_width [expr {2 * $die_height}]
set core_left $edge_margin
set core_bottom $edge_margin
set core_right [expr {$die_width - $edge_margin}]
set core_top [expr {$die_height - $edge_margin}]
puts [format "flow: die %.2f x %.2f um, slices %.2f x %.2f um at a pitch of %.3f um" \
  $die_width $die_height $slice_width $slice_height $slice_pitch]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# slices in R0 in a row along the south edge, above the port band
set row_left [snap_down [expr {($die_width - $row_width) / 2}] $slice_x_grid]
set slice_bottom [snap_up [expr {$core_bottom + $band}] $row_height]
set slice_top [expr {$slice_bottom + $slice_height}]
set index 0
foreach inst $slices {
  place_macro_at $inst [expr {$row_left + $index * $slice_pitch}] $slice_bottom R0
  incr index
}

# Staging SRAMs upright against the north edge on either side of the AXI
# pins, pins facing the centre
set middle [snap_down [expr {$die_width / 2}] $site_width]
set staging_bottom [snap_down [expr {$core_top - [height_of [lindex $staging 0]]}] $macro_y_grid]
place_macro_at [lindex $staging 0] [snap_down [expr {$middle - $axi_gap / 2 - [width_of [lindex $staging 0]]}] $site_width] $staging_bottom MY
place_macro_at [lindex $staging 1] [snap_down [expr {$middle + $axi_gap / 2}] $site_width] $staging_bottom R0
if {$staging_bottom - $slice_top < $bus_band} {
  error "top floorplan: the bus band under the staging SRAMs is under $bus_band um"
}

# The in-flight register file stands in the middle of the strip beside the
# arbiter, high enough for the clock trunk to pass under it.
set inflight_bottom [snap_down [expr {$slice_top + 12.0}] $macro_y_grid]
place_macro_at $inflight [snap_down [expr {$middle - [width_of $inflight] - 4.0}] $site_width] $inflight_bottom R0

# PLL at the west end of the strip, above the slices, its keep-out within
# its abstract
set pll_bottom [snap_up [expr {$slice_top + 4.0}] $macro_y_grid]
place_macro_at $pll $core_left $pll_bottom R0
set pll_top [expr {$pll_bottom + [height_of $pll]}]

# stop here if a macro pin is off its tracks
source $flow_dir/tpc_top/pin_tracks.tcl
if {[check_macro_pin_tracks] > 0} {
  error "top floorplan: macro pins off the routing tracks"
}

# channels between the slices hold no cells
for {set index 1} {$index < 4} {incr index} {
  set left [expr {$row_left + ($index - 1) * $slice_pitch + $slice_width}]
  set right [expr {$row_left + $index * $slice_pitch}]
  create_blockage -region [list $left $slice_bottom $right $slice_top]
}

# Pins by interface: AXI at the middle of the north edge, each layer's port
# under the half of the slice that serves it, in layer order, and the AHB,
# clocks, resets and test ports on the west edge, ref_clk and core_clk_out
# beside the PLL.
proc span {side from to} {
  return [format "%s:%.3f-%.3f" $side $from $to]
}
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
set_io_pin_constraint -pin_names [port_names axi_*] -region [span top [expr {$middle - $axi_gap / 2 + 2}] [expr {$middle + $axi_gap / 2 - 2}]]
for {set layer 0} {$layer < 8} {incr layer} {
  set slice_left [expr {$row_left + ($layer / 2) * $slice_pitch}]
  set from [expr {$slice_left + ($layer % 2) * $slice_width / 2 + 1}]
  set to [expr {$from + $slice_width / 2 - 2}]
  set_io_pin_constraint -pin_names [port_names layer${layer}_*] -region [span bottom $from $to]
}
set_io_pin_constraint -pin_names [concat [port_names ref_clk] [port_names core_clk_out]] -region [span left $pll_bottom $pll_top]
set_io_pin_constraint -pin_names [port_names ahb_*] -region [span left [expr {$pll_top + 2}] [expr {$core_top - 2}]]
set_io_pin_constraint -pin_names [concat [port_names fab_clk] [port_names test_clk] [port_names *_rst_n] \
  [port_names test_mode] [port_names scan_en]] -region [span left [expr {$slice_top - 20}] [expr {$pll_bottom - 1}]]
set_io_pin_constraint -pin_names [concat [port_names scan_in*] [port_names scan_out*]] \
  -region [span left [expr {$core_bottom + 2}] [expr {$slice_top - 22}]]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# Taps, with rows kept clear around the macros. Row pieces under 14 um
# wide, such as those in the channels, are dropped, since they get no tap.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -row_min_width 14 -halo_width_x 2.0 -halo_width_y 2.0

# scan flops and the power grid
source $flow_dir/scan_swap.tcl
source $flow_dir/tpc_top/pdn.tcl

write_stage 2_floorplan
report_stage 2_floorplan
