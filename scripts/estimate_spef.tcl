# Parasitics of a placed level, estimated

foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
foreach lef $::env(ESTIMATE_LEFS) {
  read_lef $lef
}
read_def $::env(ESTIMATE_DEF)

# the flow's wire values: the platform's, with clock wires on M5
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
puts "estimate: wrote $::env(ESTIMATE_SPEF) from the placement in $::env(ESTIMATE_DEF)"
