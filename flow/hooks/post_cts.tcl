source $::env(PROJECT_FLOW_DIR)/clock_balance.tcl

# Port budgets count from the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(PROJECT_FLOW_DIR)/clock_ports.tcl
repair_timing_helper
source $::env(PROJECT_FLOW_DIR)/port_buffers.tcl
detailed_placement
check_placement -verbose

set timing_report_stage 4_cts
source $::env(PROJECT_FLOW_DIR)/timing_report.tcl
