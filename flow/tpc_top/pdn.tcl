# Top power grid

# supplies: the core rails, and the PLL's own pair
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDD_PLL$} -power
add_global_connection -net VSS_PLL -inst_pattern {^u_pll$} -pin_pattern {^VSS_PLL$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The mesh is fed at bumps on a 50 um grid for each rail, VDD and VSS columns
# 25 um apart, each bump on an M9 strap of its net. M8 and M7 spread it, and
# M7 lands on the slices' M6 pins. Rails and M5, M6 straps serve the top's
# own rows as in the slice.
set bump_pitch 50.0
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing [expr {$bump_pitch / 2 - 1.6}] -pitch $bump_pitch -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants V6 and V8 cuts further apart than the default arrays put them
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 supply pins under the top's M7 straps
define_pdn_grid -name slices -macro -cells {tpc_slice} -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# SRAM supply pins on M4, joined to the M5 straps
define_pdn_grid -name sram -macro -cells {fakeram7_256x256} -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}

# The in-flight register file is 8.4 um wide, so the core's M5 straps, 5.4 um
# apart, cross its M4 supply rails once or twice, and its drop stood at
# 2.07% against 2%. Its own M5 straps cross them every 1.344 um.
define_pdn_grid -name regfile -macro -cells {fakeregfile_128x64} -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid regfile -layer M5 -width 0.120 -spacing 0.552 -pitch 1.344 -offset 1.0
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

pdngen

# The PLL's supply comes from its own bump pair above it, which lands on the
# PLL's top supply pins: make those the pins of VDD_PLL and VSS_PLL.
set block [ord::get_db_block]
set pll [$block findInst u_pll]
set transform [$pll getTransform]
foreach net_name {VDD_PLL VSS_PLL} {
  set net [$block findNet $net_name]
  $net setSpecial
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net_name eq "VDD_PLL" ? "POWER" : "GROUND"}]
  set mterm [[$pll getMaster] findMTerm $net_name]
  set top_level 0
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set level [[$shape getTechLayer] getRoutingLevel]
      set top_level [expr {max($top_level, $level)}]
    }
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getRoutingLevel] != $top_level} continue
      set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      $transform apply $rect
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$shape getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      $bpin setPlacementStatus FIRM
    }
  }
  puts "flow: $net_name pins on the PLL's top supply layer"
}
