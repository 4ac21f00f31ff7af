# Slice repair and legal placement

source $::env(FLOW_DIR)/tpc_slice/setup.tcl
run_hook detail_place

# a buffer on every port, then slew, load and fanout, then setup on
# placement estimates
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
report_worst_paths 3_place_design
repair_timing -setup -setup_margin 30 -repair_tns 100
report_worst_paths 3_place_repaired

detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
write_stage 3_place
report_stage 3_place
report_worst_paths 3_place
