set view_corner $::env(CORNERS)
set work $::env(LIBERTY_CHECK_DIR)
set in_pin $::env(LIBERTY_IN_PIN)
set out_pin $::env(LIBERTY_OUT_PIN)

# BLOCK AS ONE CELL OR FLAT
# The model side wraps the Liberty cell in a top of the same ports. The flat side is the session that
# wrote the view, with the two ports' delays taken out of the view SDC and set plainly below.
if { $::env(LIBERTY_SIDE) eq "model" } {
  read_liberty $::env(LIBERTY_FILE)
  read_lef $::env(TECH_LEF)
  read_lef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
  set netlist [open $::env(VIEWS_DIR)/$::env(DESIGN_NAME).v]
  set declarations {}
  set names {}
  while { [gets $netlist line] >= 0 } {
    if { [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name] } {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif { [regexp {^\s*(wire|sg13g2_|RM_)} $line] } {
      break
    }
  }
  close $netlist
  set wrapper [open $work/liberty_top.v w]
  puts $wrapper "module liberty_top ([join $names {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  $::env(DESIGN_NAME) u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $work/liberty_top.v
  link_design liberty_top
} else {
  source $::env(SCRIPTS_DIR)/load.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  source $::env(PROJECT_FLOW_DIR)/routed_edits.tcl
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef [scaled_spef $::env(RESULTS_DIR)/6_final.spef $view_corner $work/flat_$view_corner.spef]
}

# PLAIN PORT DELAYS
# Both sides time the two ports from the clock edge at the block's clock pin, with propagated clocks as
# the chip has them. The model side gets the block's own derates, as the chip's cells do.
set sdc [open $work/ports_$::env(LIBERTY_SIDE)_$view_corner.sdc w]
if { $::env(LIBERTY_SIDE) eq "flat" } {
  set view [open $::env(VIEWS_SDC)]
  foreach line [split [read $view] \n] {
    if { [string first "get_ports {$in_pin}\]" $line] < 0 && [string first "get_ports {$out_pin}\]" $line] < 0 } {
      puts $sdc $line
    }
  }
  close $view
} else {
  puts $sdc "create_clock -name core_clk -period $::env(LIBERTY_CORE_PERIOD) \[get_ports core_clk\]"
  puts $sdc "create_clock -name ring_clk -period 40.0 \[get_ports ring_clk\]"
  puts $sdc "set_clock_uncertainty -setup 0.3 \[all_clocks\]"
  puts $sdc "set_clock_uncertainty -hold 0.05 \[all_clocks\]"
  set derates [open $::env(LIBERTY_DERATES)]
  puts $sdc [read $derates]
  close $derates
}
puts $sdc "set_input_delay 0.0 -clock core_clk \[get_ports {$in_pin}\]"
puts $sdc "set_output_delay 0.0 -clock core_clk \[get_ports {$out_pin}\]"
puts $sdc "set_load $::env(LIBERTY_OUT_LOAD) \[get_ports {$out_pin}\]"
close $sdc
read_sdc $work/ports_$::env(LIBERTY_SIDE)_$view_corner.sdc
set_propagated_clock [all_clocks]

# ARCS
proc path_figures { args } {
  with_output_to_variable text [list report_checks -path_delay max -digits 4 -format full {*}$args]
  if { ![regexp -- {(-?[0-9]+\.[0-9]+)\s+data arrival time} $text -> arrival]
       || ![regexp -- {(-?[0-9]+\.[0-9]+)\s+slack} $text -> slack] } {
    error "no timed path [join $args]"
  }
  puts $text
  return [list $arrival $slack]
}
lassign [path_figures -from [get_ports $in_pin]] in_arrival in_slack
lassign [path_figures -to [get_ports $out_pin]] out_arrival out_slack
set result [open $::env(LIBERTY_RESULT) w]
puts $result [list $view_corner $::env(LIBERTY_SIDE) in_slack $in_slack out_arrival $out_arrival out_slack $out_slack]
close $result
puts "liberty compare: $::env(LIBERTY_RESULT)"
