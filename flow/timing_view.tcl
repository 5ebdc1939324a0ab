source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_FLOW_DIR)/routed_edits.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEWS_SDC)
set corner $::env(CORNERS)
read_spef [scaled_spef $::env(RESULTS_DIR)/6_final.spef $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef]
set_propagated_clock [all_clocks]

write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
