# Top repair and legal placement

source $::env(FLOW_DIR)/tpc_top/setup.tcl

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_stage 3_place
report_stage 3_place
