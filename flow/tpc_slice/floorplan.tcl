# Slice floorplan

source $::env(FLOW_DIR)/tpc_slice/setup.tcl

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270
set utilization 0.54
# Growth of the cells from the scan netlist to the routed slice: 4,239 um2
# of scan netlist became 5,100 um2 of cells and taps in the routed slice of
# run 011, which came out at 55.2% with the 1.15 assumed before it
# (Floorplan, Core size).
set cell_growth 1.19
set edge_margin 1.08
set macro_gap 10.0
set halo 2.0

# Measure the cells as the scan netlist will have them, each DFFHQN as the
# wider SDFH that replaces it after the floorplan.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size flavour]} {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set reorder_banks [instances_of fakeram7_64x256]
set header_ram [instances_of fakeram_256x128]
set tag_ram [instances_of fakeram7_128x64]
if {[llength $reorder_banks] != 2 || [llength $header_ram] != 1 || [llength $tag_ram] != 1} {
  error "slice floorplan: expected two reorder banks, one header and one tag SRAM"
}
set macro_area 0.0
foreach inst [concat $reorder_banks $header_ram $tag_ram] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
proc height_of {inst} { return [microns [[$inst getMaster] getHeight]] }
proc width_of {inst} { return [microns [[$inst getMaster] getWidth]] }

# Size the core for 54% after the growth from the scan netlist through
# repair and the clock tree. It is at least as tall as the west stack of a reorder bank over the
# header SRAM with a channel between them, and square where the area allows.
set core_area [expr {($cell_growth * $cell_area + $macro_area) / $utilization}]
set west_stack [expr {[height_of [lindex $reorder_banks 0]] + [height_of $header_ram] + $macro_gap}]
set core_height [snap_up [expr {max($west_stack, sqrt($core_area))}] $row_height]
set core_width [snap_up [expr {$core_area / $core_height}] $site_width]
puts [format "flow: cells %.1f um2, macros %.1f um2, core %.1f x %.1f um" $cell_area $macro_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $edge_margin}]
set die_height [expr {$core_height + 2 * $edge_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_margin $edge_margin [expr {$edge_margin + $core_width}] [expr {$edge_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core_left $edge_margin
set core_bottom $edge_margin
set core_right [expr {$edge_margin + $core_width}]
set core_top [expr {$edge_margin + $core_height}]

# The SRAM pins are on M4, and the router reaches only those centred on an
# M4 track. Step a macro along the rows, away from the edge it stands
# against, until its first pin lies on a track.
proc on_pin_track {inst y step} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set tracks [[ord::get_db_block] findTrackGrid [$tech findLayer M4]]
  set grid [$tracks getGridY]
  set origin [lindex $grid 0]
  set pitch [expr {[lindex $grid 1] - $origin}]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
  for {set i 0} {$i < 100} {incr i} {
    set candidate [expr {$y + $i * $step}]
    if {(round($candidate * $dbu) + $centre - $origin) % $pitch == 0} {
      return $candidate
    }
  }
  error "slice floorplan: no row puts the pins of [$inst getName] on M4 tracks"
}

# Reorder banks in the north half beside the multicast pins, header and tag
# SRAMs in the south half beside the walkers. A macro on the west edge is
# mirrored so that its pins face the centre.
set bank_west [lindex $reorder_banks 0]
set bank_east [lindex $reorder_banks 1]
set north_y [snap_down [expr {$core_top - [height_of $bank_west]}] $row_height]
set south_y $core_bottom
place_macro_at $bank_west $core_left [on_pin_track $bank_west $north_y -$row_height] MY
place_macro_at $bank_east [snap_down [expr {$core_right - [width_of $bank_east]}] $site_width] \
  [on_pin_track $bank_east $north_y -$row_height] R0
place_macro_at $header_ram $core_left [on_pin_track $header_ram $south_y $row_height] MY
place_macro_at $tag_ram [snap_down [expr {$core_right - [width_of $tag_ram]}] $site_width] \
  [on_pin_track $tag_ram $south_y $row_height] R0

# Cap the density in a strip before each SRAM's pin edge. Unbounded, the
# placer packed the registers of an SRAM's data against that edge and the
# global route overflowed there.
set pin_strip 8.0
set pin_strip_density 60
foreach inst [concat $reorder_banks $header_ram $tag_ram] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [microns [$box xMax]]
    set x2 [expr {$x1 + $pin_strip}]
  } else {
    set x2 [microns [$box xMin]]
    set x1 [expr {$x2 - $pin_strip}]
  }
  create_blockage -region [list $x1 [microns [$box yMin]] $x2 [microns [$box yMax]]] -max_density $pin_strip_density
}

# Pins by interface. The north edge has control and test pins on the west,
# the multicast return in the middle and line requests and grants on the
# east, so that the top's return and request buses use separate stretches.
proc edge_span {side from to} {
  set length [expr {$side eq "top" || $side eq "bottom" ? $::die_width : $::die_height}]
  return [format "%s:%.3f-%.3f" $side [expr {$from * $length}] [expr {$to * $length}]]
}
set control_pins [get_ports {clk rst_n cfg_* err* sleep_* scan_* test_mode}]
set return_pins [get_ports {ret_*}]
set request_pins [get_ports {req_* gnt_*}]
set layer0_pins [get_ports {layer0_*}]
set layer1_pins [get_ports {layer1_*}]
set_io_pin_constraint -pin_names $control_pins -region [edge_span top 0.03 0.24]
set_io_pin_constraint -pin_names $return_pins -region [edge_span top 0.26 0.74]
set_io_pin_constraint -pin_names $request_pins -region [edge_span top 0.76 0.97]
set_io_pin_constraint -pin_names $layer0_pins -region [edge_span bottom 0.03 0.48]
set_io_pin_constraint -pin_names $layer1_pins -region [edge_span bottom 0.52 0.97]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# Taps, with rows kept clear around the macros. Row pieces under 14 um
# wide, such as those in the channels, are dropped, since they get no tap.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -row_min_width 14 -halo_width_x $halo -halo_width_y $halo

# scan flops and the power grid
source $flow_dir/scan_swap.tcl
source $flow_dir/tpc_slice/pdn.tcl

write_stage 2_floorplan
report_stage 2_floorplan
