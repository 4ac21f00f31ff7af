# Pin track check on a shifted PLL

# Moves the PLL of the floorplan up one row (270 nm, which is not a whole
# number of M4 tracks) and passes only if the pin track check fails on it.
foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DEF)
source $::env(FLOW_DIR)/tpc_top/pin_tracks.tcl

# check the floorplan as it is
if {[check_macro_pin_tracks] != 0} {
  error "pin track case: the floorplan itself has pins off the tracks"
}

# move the PLL by one row and check again
set pll [[ord::get_db_block] findInst u_pll]
$pll setPlacementStatus PLACED
lassign [$pll getLocation] x y
$pll setLocation $x [expr {$y + 270}]
set misses [check_macro_pin_tracks]
if {$misses == 0} {
  error "pin track case: the check passed a PLL one row off the grid"
}
puts "pin track case: failed on the shifted PLL as it must ($misses shapes)"
