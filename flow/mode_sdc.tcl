source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_FLOW_DIR)/routed_edits.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_corner_spefs $::env(RESULTS_DIR)/6_final.spef

# Port delays count from the mean latency of the built tree, so the mode's SDC is read as it is
# at sign-off, on the parasitics of the final timing report, and written out with its reference
# pins resolved. The written file sources nothing.
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(MODE_NAME).sdc
