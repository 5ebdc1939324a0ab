# Survey of the core_clk tree, one corner a session: for every register and macro clock pin,
# the cells and wire on its path from the port, split at the gate of synthesis that it sits
# behind, and the clock arrival at that gate and at the pin.
#
# Inputs (environment):
#   SURVEY_LAYOUT  the layout database (.odb) of the flow's tool
#   SURVEY_CORNER  slow, typ or fast
#   SURVEY_SDC     the functional-mode SDC
#   SURVEY_OUT     output folder
#   PLATFORM_DIR, SURVEY_MACROS (the macro names)
# Routed wires are extracted with the platform's rules; a layout without signal wires gets
# the placement estimate, and the table says which.
set platform $::env(PLATFORM_DIR)
set corner $::env(SURVEY_CORNER)
set out $::env(SURVEY_OUT)
set layout $::env(SURVEY_LAYOUT)
file mkdir $out

set cell_view [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_view [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
if { ![string match *.odb $layout] } {
  error "clock_tree_survey: $layout is no layout database"
}
read_db $layout
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
foreach macro $::env(SURVEY_MACROS) {
  read_liberty $platform/lib/${macro}_$macro_view.lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(SURVEY_SDC)
set_propagated_clock [all_clocks]

set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
    incr routed
  }
}
if { $routed > 0 } {
  set parasitics extracted
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $out/extracted_$corner.spef
  read_spef $out/extracted_$corner.spef
} else {
  set parasitics estimated
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Wire of a net in microns: routed length in database units, or half the perimeter of its
# pins' box where the net has no wire yet.
proc net_wire { net } {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    return [expr { [$wire getLength] / double($::dbu) }]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if { [llength $xs] < 2 } {
    return 0.0
  }
  return [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu) }]
}

source [file join [file dirname [info script]] clock_paths.tcl]

# Kind of a clock cell by its name and master.
proc cell_kind { inst } {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [is_clock_gate $master] } {
    return [expr { [string match u_gate_*.u_cell $name] ? "root_gate" : "gate" }]
  }
  if { [string match *_pad* $name] } {
    return pad
  }
  if { [string match clock_*_leaf* $name] } {
    return leaf
  }
  if { [string match clock_*_match* $name] || [string match clock_*_local* $name] } {
    return match
  }
  if { [string match clock_* $name] } {
    return trunk
  }
  if { [string match gate_buffer* $name] || [string match gate_driver* $name] } {
    return cluster
  }
  if { [string match clkbuf* $name] || [string match clkload* $name] || [string match *_clkbuf_* $name] } {
    return tree
  }
  return other
}

# Branch of a path: the first trunk, macro trunk or root net that it passes.
proc branch_of { port cells } {
  if { $port ne "core_clk" } {
    return $port
  }
  foreach inst $cells {
    set name [$inst getName]
    foreach {pattern branch} {
      clock_trunk_compressor_* compressor
      clock_trunk_channel_* channel
      clock_trunk_manager_* manager
      clock_trunk_ack_* ack
      clock_ungated_driver ungated
      clock_gates_driver local_gates
      clock_macro_compressor_head_* macro_compressor_head
      clock_macro_compressor_history_* macro_compressor_history
      clock_macro_replay_even_* macro_replay_even
      clock_macro_replay_odd_* macro_replay_odd
      clock_macro_descriptors_* macro_descriptors
    } {
      if { [string match $pattern $name] } {
        return $branch
      }
    }
  }
  return other
}

set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { ![[[$iterm getInst] getMaster] isBlock] } {
    lappend sinks [list register [get_full_name $pin] $iterm]
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach name {A_CLK B_CLK} {
      set iterm [$inst findITerm $name]
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
        lappend sinks [list macro "[$inst getName]/$name" $iterm]
      }
    }
  }
}

# Registers that capture an input or drive an output of the west and east edges.
set port_edge [dict create]
foreach {edge inputs outputs} {
  west {in_valid in_data* in_keep* in_last in_eoc} {in_ready}
  east {eg_ready ack_valid ack_data*} {eg_valid eg_data* eg_first eg_last ack_ready}
} {
  set cells [concat \
    [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]]
  foreach cell $cells {
    dict set port_edge [get_full_name $cell] $edge
  }
}

# One row a sink. Levels count the cells between the port and the pin, above and below the
# last gate of synthesis on the path (a sink behind none has all its levels above).
set table [open $out/sinks_$corner.tsv w]
puts $table [join {branch tap kind port pin gate levels_above levels_below trunk root_gate tree leaf match gate_cells cluster pad other
  wire_above_um wire_below_um gate_arrival_ns arrival_ns} \t]
set nets_seen [dict create]
foreach sink $sinks {
  lassign $sink kind name iterm
  set net [$iterm getNet]
  lassign [clock_path $net] port cells
  set branch [branch_of $port $cells]
  set gate_index -1
  for { set i 0 } { $i < [llength $cells] } { incr i } {
    if { [cell_kind [lindex $cells $i]] eq "gate" } {
      set gate_index $i
    }
  }
  set counts [dict create trunk 0 root_gate 0 tree 0 leaf 0 match 0 gate 0 cluster 0 pad 0 other 0]
  set tap -
  foreach inst $cells {
    set cell_kind [cell_kind $inst]
    dict incr counts $cell_kind
    if { $cell_kind eq "trunk" } {
      set tap [$inst getName]
    }
  }
  # Wire of each net on the path: the nets are the outputs of the path's cells, and the
  # port's net ahead of the first.
  set path_nets {}
  if { [llength $cells] > 0 } {
    set first [lindex $cells 0]
    foreach input [$first getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        lappend path_nets [$input getNet]
        break
      }
    }
  } else {
    lappend path_nets $net
  }
  foreach inst $cells {
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend path_nets [$output getNet]
      }
    }
  }
  set above 0.0
  set below 0.0
  set index 0
  foreach path_net $path_nets {
    set length [net_wire $path_net]
    # net k is driven by cell k-1; nets driven by the gate or below it are below the gate
    if { $gate_index >= 0 && $index > $gate_index } {
      set below [expr { $below + $length }]
    } else {
      set above [expr { $above + $length }]
    }
    dict set nets_seen [$path_net getName] [list $branch $length [expr { $gate_index >= 0 && $index > $gate_index }]]
    incr index
  }
  if { $gate_index >= 0 } {
    set gate_inst [lindex $cells $gate_index]
    set gate_name [$gate_inst getName]
    set gate_arrival [get_property [get_pins $gate_name/CLK] arrival_max_rise]
    set levels_above $gate_index
    set levels_below [expr { [llength $cells] - $gate_index - 1 }]
  } else {
    set gate_name -
    set gate_arrival -
    set levels_above [llength $cells]
    set levels_below 0
  }
  set arrival [get_property [get_pins $name] arrival_max_rise]
  set instance [[$iterm getInst] getName]
  set edge [expr { [dict exists $port_edge $instance] ? [dict get $port_edge $instance] : "-" }]
  puts $table [join [list $branch $tap $kind $edge $name $gate_name $levels_above $levels_below \
    {*}[lmap k {trunk root_gate tree leaf match gate cluster pad other} { dict get $counts $k }] \
    [format %.1f $above] [format %.1f $below] $gate_arrival $arrival] \t]
}
close $table

# Every clock cell, by kind and master, with the branch of the first sink behind it.
set table [open $out/nets_$corner.tsv w]
puts $table "net\tbranch\twire_um\tbelow_gate"
dict for {name row} $nets_seen {
  puts $table "$name\t[join $row \t]"
}
close $table
set table [open $out/cells_$corner.tsv w]
puts $table "instance\tmaster\tkind"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set output [$iterm getNet]
    }
  }
  if { $output eq "" || ![dict exists $nets_seen [$output getName]] } {
    continue
  }
  puts $table "[$inst getName]\t$master\t[cell_kind $inst]"
}
close $table
puts "clock_tree_survey: $corner corner, $parasitics parasitics, [llength $sinks] sinks"
