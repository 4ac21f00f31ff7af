# Faulty slice floorplan for the floorplan check

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# turn the west reorder bank
set west_bank ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [$inst getOrient] eq "MY"} {
    set west_bank $inst
  }
}
$west_bank setPlacementStatus PLACED
$west_bank setOrient R0
$west_bank setPlacementStatus FIRM
puts "case: [$west_bank getName] turned R0"

# move a layer 0 pin to the north edge
set die [$block getDieArea]
set bterm [$block findBTerm layer0_req_valid]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set x [expr {([$die xMin] + [$die xMax]) / 2 + 12}]
odb::dbBox_create $bpin [$tech findLayer M5] [expr {$x - 12}] [expr {[$die yMax] - 100}] [expr {$x + 12}] [$die yMax]
$bpin setPlacementStatus PLACED
puts "case: layer0_req_valid moved to the north edge"

# cut chain 3 at its second flop
set file [open $::env(CHECK_CHAINS)]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] chain position instance
  if {$chain eq "3" && $position eq "1"} {
    set flop [$block findInst $instance]
  }
}
close $file
set scan_in [$flop findITerm SI]
$scan_in disconnect
$scan_in connect [[$block findBTerm scan_en] getNet]
puts "case: [$flop getName] takes scan_en as its scan input"

write_def $::env(CASE_DEF)
