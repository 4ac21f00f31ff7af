# Slice ECO for hold in scan shift

# The flow times func alone, where scan_en is held at 0 and scan_in has no
# input delay, so the shift paths from these ports get their hold repair
# here, under the shift constraints, ahead of the ECO in func.
set eco_name 6_1_eco_shift
source $::env(FLOW_DIR)/tpc_slice/eco.tcl
