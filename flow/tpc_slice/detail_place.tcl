# Slice repair and legal placement

source $::env(FLOW_DIR)/tpc_slice/setup.tcl
run_hook detail_place

# a buffer on every port, then slew, load and fanout, then setup on
# placement estimates
estimate_parasitics -placement
buffer_ports -inputs -outputs

# buffer_ports leaves out scan_en, which func holds by case analysis, but it
# switches in shift and needs a buffer at its pin like every other port
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port -net_name scan_en_buffered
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
