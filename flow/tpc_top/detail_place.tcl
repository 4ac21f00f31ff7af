# Top repair and legal placement

source $::env(FLOW_DIR)/tpc_top/setup.tcl

# slew, load and fanout first, then setup at SS on placement wires
run_hook top_repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10
detailed_placement
check_placement

# the worst paths of the stage, for the run records
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  > $build_dir/3_place_paths.rpt
source $flow_dir/tpc_top/report.tcl
report_path_classes 3_place

write_stage 3_place
report_stage 3_place
