set platform $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
set out $::env(CLOCK_OUT)
set macros $::env(CLOCK_MACROS)

# LIBRARIES AND LAYOUT
# The fast corner pairs the cells at -40 C with the macros at -55 C, as sign-off does.
set cell_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/${macro}_$macro_view.lib
}
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Without a SPEF the routed wires are extracted here with the platform's rules. A DEF
# without signal wires has nothing to extract, and that is an error, never an estimate.
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" } {
  read_spef $::env(CLOCK_SPEF)
} else {
  set routed 0
  foreach net [$block getNets] {
    if { [$net getWire] ne "NULL" } {
      incr routed
    }
  }
  if { $routed == 0 } {
    error "clock_arrivals: $::env(CLOCK_DEF) has no routed signal wires to extract"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  # The timer sees extracted wires only through a SPEF: without this read every wire
  # counts as zero, and the hold slacks into the macros come out up to 1.8 ns too low.
  write_spef $out/extracted_$corner.spef
  read_spef $out/extracted_$corner.spef
}

# A timer without wire loads reads every hold slack too low and every setup slack too
# high, so routed nets that carry no wire capacitance stop the report.
set loaded 0
set unloaded 0
foreach net [lrange [get_nets *] 0 1999] {
  if { [llength [get_pins -quiet -of_objects $net]] < 2 } {
    continue
  }
  if { [$net wire_capacitance [sta::cmd_scene] max] > 0 } {
    incr loaded
  } else {
    incr unloaded
  }
}
if { $loaded == 0 || $unloaded > $loaded } {
  error "clock_arrivals: $unloaded of [expr { $loaded + $unloaded }] sampled nets have no wire capacitance"
}
puts "clock_arrivals: $corner corner, $loaded of [expr { $loaded + $unloaded }] sampled nets carry wire capacitance"

report_clock_latency > $out/latency_$corner.rpt

# CELL CLASSES AND CLOCK PATHS
source [file join [file dirname [info script]] clock_paths.tcl]

# CLOCK SINKS
# Flip-flops by their clock pins, and every macro by its port clocks. The BIST clocks are tied.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if { ![[$inst getMaster] isBlock] } {
    lappend sinks [list flop [get_full_name $pin] [[sta::sta_to_db_pin $pin] getNet]]
  }
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      lappend sinks [list macro "[$inst getName]/$name" [$iterm getNet]]
    }
  }
}

set table [open $out/arrivals_$corner.tsv w]
puts $table "kind\tpin\tclock\tgates\tlate\tearly"
foreach sink $sinks {
  lassign $sink kind name net
  lassign [clock_source $net] port gates
  set pin [get_pins $name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $table "$kind\t$name\t$port\t[join $gates ,]\t$late\t$early"
}
close $table

# PORT REGISTERS
# Registers that capture an input or drive an output of each edge, in functional mode.
set edges {
  west  {in_valid in_data* in_keep* in_last in_eoc}     {in_ready}
  east  {eg_ready ack_valid ack_data*}                  {eg_valid eg_data* eg_first eg_last ack_ready}
  north {ring_in*}                                      {ring_out*}
}
set table [open $out/port_registers_$corner.tsv w]
puts $table "edge\tinstance"
foreach {edge inputs outputs} $edges {
  set cells [concat \
    [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]]
  foreach cell [lsort -unique [lmap cell $cells { get_full_name $cell }]] {
    puts $table "$edge\t$cell"
  }
}
close $table

# MACRO INPUTS, MINIMUM DELAY
# Every signal input of every macro, with its hold slack or the tie cell that holds it.
set table [open $out/macro_inputs_$corner.tsv w]
puts $table "macro\tpin\tdriver\thold_slack\tsetup_slack\tlaunch_arrival"
set macro_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if { [string match *CLK $pin_name] } {
      continue
    }
    set driver none
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          set driver [[[$other getInst] getMaster] getName]
        }
      }
      foreach bterm [$net getBTerms] {
        set driver "port [$bterm getName]"
      }
    }
    set pin [get_pins "[$inst getName]/$pin_name"]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    puts $table "[$inst getName]\t$pin_name\t$driver\t$hold\t$setup\t[get_property $pin arrival_min_rise]"
    if { ![string match sg13g2_tie* $driver] } {
      lappend macro_pins $pin
    }
  }
}
close $table

# Launching registers of each macro, for the clock lead.
set table [open $out/macro_launch_$corner.tsv w]
puts $table "macro\tinstance"
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pins [get_pins -quiet "[$inst getName]/*" -filter "direction == input"]
  foreach cell [get_fanin -to $pins -startpoints_only -only_cells] {
    puts $table "[$inst getName]\t[get_full_name $cell]"
  }
}
close $table

if { [llength $macro_pins] > 0 } {
  report_checks -path_delay min -to $macro_pins -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap} -digits 3 > $out/macro_hold_$corner.rpt
}
puts "clock_arrivals: $corner corner, [llength $sinks] clock sinks, [llength $macro_pins] macro inputs timed"
