# SLACK OF THE ROUTED LAYOUT, BY ENDPOINT
# Every endpoint with less than FINAL_SLACK_MAX of slack, with its worst path's start point, in the
# table format of placed_timing.tcl, so that scripts/slack_classes.py groups it by unit and class.
# The session loads the flow's corners with the final extraction at each corner's scale and
# propagated clocks, as the flow's final timing does, and reports FINAL_CORNER (slow for setup, fast
# for hold); the design has no generated clock, whose latency would mix the corners. The SDC's
# driving cells name the slow library, so a session of the fast corner alone cannot read it. A
# measurement for the run records: sign-off's own timing judges the layout.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_FLOW_DIR)/routed_edits.tcl
if { [lsearch -exact $::env(CORNERS) $::env(FINAL_CORNER)] < 0 } {
  error "final_classes: FINAL_CORNER $::env(FINAL_CORNER) is not one of CORNERS ($::env(CORNERS))"
}
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_corner_spefs $::env(RESULTS_DIR)/6_final.spef

set corner $::env(FINAL_CORNER)
set delay $::env(FINAL_PATH_DELAY)
set out [open $::env(FINAL_TIMING_TSV) w]
puts $out "slack\tstart\tend\tgroup"
set count 0
foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 200000 \
                    -endpoint_path_count 1 -slack_max $::env(FINAL_SLACK_MAX)] {
  puts $out [format "%.3f\t%s\t%s\t%s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [get_property [get_property $path_end endpoint_clock] full_name]]
  incr count
}
close $out
if { $count == 0 } {
  error "final_classes: no endpoint under $::env(FINAL_SLACK_MAX) ns at $corner ($delay)"
}
puts "final_classes: $count endpoints under $::env(FINAL_SLACK_MAX) ns at $corner ($delay) written to $::env(FINAL_TIMING_TSV)"
