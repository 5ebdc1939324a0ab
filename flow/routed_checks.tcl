# Slack and limit checks of the stages that edit the routed layout, on the parasitics read last.

# The worst setup or hold slack at one corner.
proc worst_slack { corner side } {
  set option [expr { $side eq "setup" ? "-max_delay" : "-min_delay" }]
  with_output_to_variable text [list report_check_types -scenes $corner $option -format slack_only]
  set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
  if { [llength $slacks] == 0 } {
    error "worst_slack: no $side slack at $corner"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# The worst recovery slack at one corner. Setup checks leave the asynchronous resets out.
proc worst_recovery { corner } {
  set paths [find_timing_paths -path_delay max -scenes $corner -path_group asynchronous -group_path_count 1]
  if { [llength $paths] == 0 } {
    error "worst_recovery: no recovery path at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

# Slew, capacitance and fanout limit violations.
proc limit_violations { } {
  expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
         + [sta::max_fanout_violation_count] }
}

# Extracts the routed layout, writes the SPEF and reads it at every corner's scale.
proc read_extraction { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_corner_spefs $spef
}

# One line of a stage's report: setup at slow, hold at fast and the limit violations.
proc timing_line { stage } {
  format "%-7s setup at slow %7.3f ns   recovery %7.3f ns   hold at fast %7.3f ns   limit violations %d" \
    $stage [worst_slack slow setup] [worst_recovery slow] [worst_slack fast hold] [limit_violations]
}

# The end of a stage on the routed layout: it stops if setup at slow or hold at fast is under its
# floor or a limit is broken; otherwise the filler cells go back and the database is written as
# RESULTS_DIR/NAME.odb with its SDC.
proc finish_routed_stage { stage name setup_floor hold_floor } {
  set setup [expr { min([worst_slack slow setup], [worst_recovery slow]) }]
  set hold [worst_slack fast hold]
  if { $setup < $setup_floor || $hold < $hold_floor || [limit_violations] > 0 } {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
    # The endpoints under each floor and the worst path of each, for the cause.
    report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
      -slack_max $setup_floor -format end
    report_checks -path_delay max -scenes slow -group_path_count 1 -slack_max $setup_floor \
      -fields {cap slew fanout} -digits 3
    report_checks -path_delay min -scenes fast -group_path_count 1 -slack_max $hold_floor -digits 3
    error "$stage: setup $setup ns at slow, hold $hold ns at fast and [limit_violations] limit violations\
      against $setup_floor ns, $hold_floor ns and none"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  if { ![design_is_routed] } {
    error "$stage: some nets are not routed"
  }
  write_db $::env(RESULTS_DIR)/$name.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$name.sdc
}
