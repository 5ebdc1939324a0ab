source $::env(PROJECT_FLOW_DIR)/clock_procs.tcl

# The caller names the stage in timing_report_stage. Timing is read with the parasitics that the
# session holds.
set corners {slow fast}
set report [open $::env(REPORTS_DIR)/${timing_report_stage}_timing.rpt w]

proc worst_slack { corner side } {
  set option [expr { $side eq "setup" ? "-max_delay" : "-min_delay" }]
  with_output_to_variable text [list report_check_types -scenes $corner $option -format slack_only]
  set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
  return [tcl::mathfunc::min {*}$slacks]
}

# TIMING
puts $report "stage $timing_report_stage"
foreach corner $corners {
  puts $report [format "%-5s setup WNS %7.3f ns   hold WNS %7.3f ns" $corner \
    [worst_slack $corner setup] [worst_slack $corner hold]]
}
with_output_to_variable text [list report_tns -max -digits 3]
puts $report "setup TNS over both corners: [string trim $text]"
with_output_to_variable text [list report_tns -min -digits 3]
puts $report "hold TNS over both corners: [string trim $text]"
foreach kind {max_slew max_capacitance max_fanout} {
  with_output_to_variable text [list report_check_types -$kind -violators]
  puts $report "$kind violations: [regexp -all {VIOLATED} $text]"
}
puts $report ""

# BRANCHES
set ack_net [get_full_name [get_nets -of_objects [get_pins u_gate_ack.u_cell/GCLK]]]
# The portrait outline has a channel trunk for each of its two replay channels.
if { [info exists ::env(CLOCK_FLOORPLAN)] && $::env(CLOCK_FLOORPLAN) eq "portrait" } {
  set channel_branches [list replay_south [trunk_end clock_trunk_channel_south] \
    replay_north [trunk_end clock_trunk_channel_north]]
} else {
  set channel_branches [list replay_channel [trunk_end clock_trunk_channel]]
}
set branches [concat [list \
  compressor [get_full_name [get_nets -of_objects [get_pins u_gate_cmp.u_cell/GCLK]]] \
  replay [get_full_name [get_nets -of_objects [get_pins u_gate_rep.u_cell/GCLK]]]] \
  $channel_branches [list \
  replay_manager [trunk_end clock_trunk_manager] \
  ack $ack_net \
  ungated clock_ungated \
  local_gates clock_gates \
  ring ring_clk]]
puts $report "Register clock latency by branch (ns, midway between early and late)"
puts $report [format "%-16s %6s %-5s %7s %7s %7s %7s" branch pins corner least mean largest skew]
set all_core {}
foreach {name net} $branches {
  lassign [clock_sinks $net] registers macros
  if { $name ni {replay_channel replay_south replay_north replay_manager ring} } {
    lappend all_core {*}$registers
  }
  foreach corner $corners {
    lassign [arrival_spread $registers $corner] least mean largest
    puts $report [format "%-16s %6d %-5s %7.3f %7.3f %7.3f %7.3f" $name [llength $registers] $corner \
      $least $mean $largest [expr { $largest - $least }]]
  }
}
foreach corner $corners {
  lassign [arrival_spread $all_core $corner] least mean largest
  puts $report [format "%-16s %6d %-5s %7.3f %7.3f %7.3f %7.3f" core_clk [llength $all_core] $corner \
    $least $mean $largest [expr { $largest - $least }]]
}
puts $report ""

# MACROS
# The lead is the mean latency of the registers that drive a macro's inputs, through buffers
# only, less the latency at its clock pin.
proc launching_registers { pins } {
  set found {}
  foreach pin $pins {
    set driver $pin
    for { set depth 0 } { $depth < 16 } { incr depth } {
      set net [get_nets -quiet -of_objects $driver]
      if { [llength $net] == 0 } {
        break
      }
      set source [get_pins -quiet -of_objects $net -filter "direction == output"]
      if { [llength $source] != 1 } {
        break
      }
      set cell [get_cells -of_objects $source]
      if { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
        set driver [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
        continue
      }
      foreach clock [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if { [get_property $clock is_register_clock] } {
          dict set found [get_full_name $clock] $clock
        }
      }
      break
    }
  }
  return [dict values $found]
}

puts $report "Macro clock latency, lead on the registers that drive the macro, worst hold slack into it (ns)"
puts $report [format "%-42s %-5s %7s %9s %6s %9s" macro corner clock launchers lead "hold"]
foreach cell [get_cells -hierarchical *] {
  if { ![get_property $cell is_memory] && ![get_property $cell is_macro] } {
    continue
  }
  set clocks {}
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [get_property $pin is_register_clock] } {
      lappend clocks $pin
    } elseif { [llength [get_nets -quiet -of_objects $pin]] > 0 } {
      lappend inputs $pin
    }
  }
  set launchers [launching_registers $inputs]
  foreach corner $corners {
    set clock [lindex [arrival_spread $clocks $corner] 1]
    set launch [lindex [arrival_spread $launchers $corner] 1]
    with_output_to_variable text [list report_checks -path_delay min -scenes $corner -to $inputs -format slack_only]
    set hold [tcl::mathfunc::min {*}[regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]]
    puts $report [format "%-42s %-5s %7.3f %9.3f %6.3f %9.3f" [get_full_name $cell] $corner $clock $launch \
      [expr { $launch - $clock }] $hold]
  }
}
close $report
puts "timing_report: $::env(REPORTS_DIR)/${timing_report_stage}_timing.rpt"
