# Top global placement and scan chains

source $::env(FLOW_DIR)/tpc_top/setup.tcl
run_hook place

# Aim the placer a little above the density that the cells need over the
# free rows, so that they stay together and leave room for repair.
set block [ord::get_db_block]
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set density [expr {min(0.85, max(0.45, $cell_area / $free_area + 0.15))}]
puts [format "flow: cells fill %.1f%% of the rows, placement density %.2f" [expr {100 * $cell_area / $free_area}] $density]

# The idle controller's part for slice k watches that slice's layer ports
# and drives its root clock gate, both at slice k, so its registers are kept
# in a band above slice k. Left to the placer they gathered at the west end,
# up to 450 um from the ports of slice 3.
set idle_band 30.0
foreach slice [instances_of tpc_slice] {
  set k [string range [$slice getName] end end]
  set box [$slice getBBox]
  set region [odb::dbRegion_create $block idle_slice_$k]
  odb::dbBox_create $region [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + round($idle_band * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region idle_slice_$k]
  set members 0
  set pattern [string map [list K $k] {^u_idle\.g_slice\\\[K\\\]\.}]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "flow: $members registers of the idle controller kept above [$slice getName]"
}

# a buffer on every port, so that no pin drives a register or a slice
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# first placement, timed against the clock tree still to come
global_placement -timing_driven -virtual_cts -density $density

# chains of the top's own flops; the slices take scan_in[31:0]
set scan_chain_count 8
set scan_first_port 32
set scan_max_length 1000
source $flow_dir/scan_stitch.tcl

write_stage 3_1_global_place
source $flow_dir/checks.tcl
