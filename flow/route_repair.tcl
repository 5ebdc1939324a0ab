source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_FLOW_DIR)/routed_edits.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS AS SIGN-OFF READS THEM
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_corner_spefs $::env(RESULTS_DIR)/5_2_route.spef

# REPAIR
# The parasitics are close to sign-off's now, which still read setup about 0.12 ns worse on the
# window paths, so that much and a little more is kept in hand.
set setup_margin 0.2
set hold_margin 0.05
remove_fillers
set snapshot [layout_snapshot]
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose
detailed_placement
puts "route_repair: [unroute_touched $snapshot] nets routed again"
global_route -end_incremental

route_and_repair_antennas $::env(REPORTS_DIR)/5_2_route_repair_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_repair_antennas.log

# ELECTRICAL ROUND
# The router can take a net of the first round far round a full region (2.5 mm for a 0.3 mm hold
# buffer net at the west edge), past the slew and capacitance limits. The layout is extracted
# again and the nets over a limit are buffered and routed once more.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_first.spef
read_corner_spefs $::env(RESULTS_DIR)/5_2_route_first.spef
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "route_repair: $limit_violations slew and capacitance violations after the first round"
if { $limit_violations > 0 } {
  report_check_types -max_slew -max_capacitance -violators -digits 3
  set snapshot [layout_snapshot]
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  detailed_placement
  puts "route_repair: [unroute_touched $snapshot] nets routed again in the electrical round"
  global_route -end_incremental
  route_and_repair_antennas $::env(REPORTS_DIR)/5_2_route_electrical_drc.rpt
  check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_electrical_antennas.log
}

# FILL AND SAVE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if { ![design_is_routed] } {
  error "route_repair: some nets are not routed"
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
