source $::env(PROJECT_FLOW_DIR)/scan_swap.tcl
source $::env(PROJECT_FLOW_DIR)/tie_groups.tcl
