source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# FRESH TIMING SESSION
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(VIEWS_DIR)/$::env(DESIGN_NAME).v
link_design $::env(DESIGN_NAME)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
}

# The mode's own SDC measures the tree as sign-off does. The view SDC is read as the chip reads it.
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# WORST SLACK
proc path_slack { corner side args } {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -digits 4 {*}$args]
  set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+(?=\s+slack)} $text]
  if { [llength $slacks] == 0 } {
    return none
  }
  return [format %.4f [tcl::mathfunc::min {*}$slacks]]
}

set result [open $::env(SLACK_RESULT) w]
foreach corner $::env(CORNERS) {
  puts $result [list $corner \
    setup [format %.4f [worst_slack -max -scene $corner]] hold [format %.4f [worst_slack -min -scene $corner]] \
    input_setup [path_slack $corner max -from [all_inputs]] input_hold [path_slack $corner min -from [all_inputs]] \
    output_setup [path_slack $corner max -to [all_outputs]] output_hold [path_slack $corner min -to [all_outputs]]]
}
close $result
puts "sdc slack: $::env(SLACK_RESULT)"
