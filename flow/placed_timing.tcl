# SETUP SLACK AT PLACEMENT, BY ENDPOINT
# Every endpoint with less than PLACED_SLACK_MAX of setup slack at the slow corner, with its worst path's
# start point, on the placement's estimated wires and ideal clocks. Scan flops, clock gates, derates and
# uncertainty are in. The macros' early clock comes with the tree, so their clock pins are given the
# lead of PLACED_MACRO_LEAD here as ideal latency before the registers' edge.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# With PLACED_REPAIR 1 the placement's long wires are buffered and cells sized first, as the tree
# stage will, so that what remains is what the floorplan and the logic leave.
if { [info exists ::env(PLACED_REPAIR)] && $::env(PLACED_REPAIR) eq "1" } {
  repair_design
  repair_timing -setup -setup_margin 0
  estimate_parasitics -placement
}

set macro_clocks {}
foreach cell [get_cells -hierarchical *] {
  if { [get_property $cell is_memory] || [get_property $cell is_macro] } {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { [get_property $pin is_register_clock] } {
        lappend macro_clocks $pin
      }
    }
  }
}
if { [llength $macro_clocks] != 13 } {
  error "placed_timing: [llength $macro_clocks] macro clock pins, where the nine macros have 13"
}
set_clock_latency [expr { -$::env(PLACED_MACRO_LEAD) }] $macro_clocks

set out [open $::env(PLACED_TIMING_TSV) w]
puts $out "slack\tstart\tend\tgroup"
set count 0
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 200000 -endpoint_path_count 1 \
                    -slack_max $::env(PLACED_SLACK_MAX)] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $out [format "%.3f\t%s\t%s\t%s" [get_property $path_end slack] $start $end \
    [get_property [get_property $path_end endpoint_clock] full_name]]
  incr count
}
close $out
puts "placed_timing: $count endpoints under $::env(PLACED_SLACK_MAX) ns written to $::env(PLACED_TIMING_TSV)"

# FULL PATHS
# With PLACED_PATH_ENDS naming a file of end points, one per line, the worst path to each is written
# in full to PLACED_PATHS_RPT.
if { [info exists ::env(PLACED_PATH_ENDS)] && $::env(PLACED_PATH_ENDS) ne "" } {
  set ends [open $::env(PLACED_PATH_ENDS)]
  set report [open $::env(PLACED_PATHS_RPT) w]
  foreach end [split [string trim [read $ends]] \n] {
    set point [get_pins -quiet $end]
    if { [llength $point] == 0 } {
      set point [get_ports $end]
    }
    with_output_to_variable text [list report_checks -path_delay max -scenes slow -through $point \
      -fields {fanout capacitance slew} -digits 3]
    puts $report $text
  }
  close $ends
  close $report
  puts "placed_timing: paths written to $::env(PLACED_PATHS_RPT)"
}
