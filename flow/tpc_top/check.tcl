# Top flow checks on a saved stage

source $::env(FLOW_DIR)/tpc_top/setup.tcl
source $flow_dir/checks.tcl
