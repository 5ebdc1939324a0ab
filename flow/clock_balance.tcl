source $::env(PROJECT_FLOW_DIR)/clock_procs.tcl

# Every register group of core_clk is brought to the latest group's mean latency at the slow
# corner, and each macro trunk to that latency less the macro lead. Delay goes in at the head
# of each tree, behind the trunk, so that the tree below keeps its own skew.
set corner slow
set macro_lead 1.0

# The replay banks' data reaches the capture flops under their pins 7.7 ns after the macro's edge
# at slow, which leaves a lead of 1.0 ns about 0.2 ns short at 8 ns. A larger lead would raise the
# whole target, so the capture tiles take their clock this much after the target instead, and the
# stage from them to the egress register gives it up.
set capture_lag $::env(CLOCK_CAPTURE_LAG)

# A design file may give a macro trunk a lead of its own and a channel's capture tiles a lag of their
# own (CLOCK_MACRO_LEADS, such as replay_south 0.6, and CLOCK_CAPTURE_LAGS, such as south 0.8), where
# the farthest macros' trunk would otherwise set the target. Their inputs then take their hold from
# delay cells, and the capture stage gives up the longer lag.
set macro_leads [expr { [info exists ::env(CLOCK_MACRO_LEADS)] ? $::env(CLOCK_MACRO_LEADS) : {} }]
set capture_lags [expr { [info exists ::env(CLOCK_CAPTURE_LAGS)] ? $::env(CLOCK_CAPTURE_LAGS) : {} }]
proc trunk_lead { name } {
  upvar macro_lead macro_lead macro_leads macro_leads
  set trunk [string range $name [string length macro_] end]
  return [expr { [dict exists $macro_leads $trunk] ? [dict get $macro_leads $trunk] : $macro_lead }]
}
proc tile_lag { name } {
  upvar capture_lag capture_lag capture_lags capture_lags
  dict for {channel lag} $capture_lags {
    if { [string match clock_tile_capture_${channel}* $name] } {
      return $lag
    }
  }
  return $capture_lag
}
set pad_cell sg13g2_buf_2
set node_pad_cell sg13g2_buf_8

# The ack group is padded ahead of its gate, so that the gate's clock comes late enough for
# ack_valid, which arrives with the port budget counted from the registers' mean latency.
set groups [dict create \
  ungated clock_ungated \
  ack [trunk_end clock_trunk_ack]]

# Each tile of the group trees is a group of its own. Its registers are counted through the
# gates of synthesis, since most of a tile's sinks are gates.
foreach net $::tile_nets {
  dict set groups [$net getName] [$net getName]
}

# Gates on the ungated tree (epoch and ring counters) each have a tree of their own, whose
# registers are counted through any gates below them.
set root_gates {u_gate_cmp.u_cell u_gate_rep.u_cell u_gate_ack.u_cell}
foreach name $::local_gate_cells {
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  dict set groups $name [get_full_name [get_nets -of_objects $output]]
}

set macro_trunks {}
foreach name $::clock_macro_groups {
  dict set macro_trunks macro_$name [trunk_end clock_macro_$name]
}

estimate_parasitics -placement

# LATENCIES BEFORE
# A probe pin stands for its group while delay goes in, and keeps its offset from the mean.
set report [open $::env(REPORTS_DIR)/4_clock_balance.rpt w]
puts $report [format "%-26s %-34s %7s %9s %9s" group "tree net" pins "before ns" "after ns"]
set means {}
set probes {}
dict for {name net} $groups {
  lassign [clock_sinks $net [expr { $name ne "ungated" }]] registers macros
  dict set means $name [lindex [arrival_spread $registers $corner] 1]
  dict set probes $name [lindex $registers 0]
  dict set offsets $name [expr { [clock_arrival [lindex $registers 0] $corner] - [dict get $means $name] }]
}
dict for {name net} $macro_trunks {
  lassign [clock_sinks $net] registers macros
  dict set means $name [lindex [arrival_spread $macros $corner] 1]
  dict set probes $name [lindex $macros 0]
  dict set offsets $name [expr { [clock_arrival [lindex $macros 0] $corner] - [dict get $means $name] }]
}

set lagged [dict filter $means key clock_tile_capture*]
set target [tcl::mathfunc::max {*}[dict values [dict remove $means {*}[dict keys $macro_trunks] {*}[dict keys $lagged]]]]
foreach name [dict keys $macro_trunks] {
  set target [expr { max($target, [dict get $means $name] + [trunk_lead $name]) }]
}
puts "clock_balance: register target [format %.3f $target] ns at $corner"

# The groups but the port registers' take CLOCK_MEAN_OFFSET more than the target, so that the mean
# arrival over every register, from which the port budgets count, stays at the figure of the release
# that the design replaces at every corner: the trees with smaller cells and pads carry more of
# their delay at slow, and with the same target that mean came 9 ps early at slow and 25 ps at fast
# against release 3.0. The macros keep the target less the lead, and the port registers are held
# to that release's own arrivals (clock_ports.tcl).
set ::clock_mean_offset [expr { [info exists ::env(CLOCK_MEAN_OFFSET)] && $::env(CLOCK_MEAN_OFFSET) ne "" ? $::env(CLOCK_MEAN_OFFSET) : 0.0 }]
set ::port_tile_names {}
proc group_aim { name } {
  upvar target target macro_lead macro_lead capture_lag capture_lag macro_trunks macro_trunks \
    macro_leads macro_leads capture_lags capture_lags
  if { [dict exists $macro_trunks $name] } {
    return [expr { $target - [trunk_lead $name] }]
  }
  if { $name eq "ack" || $name in $::port_tile_names } {
    return $target
  }
  if { [string match clock_tile_capture* $name] } {
    return [expr { $target + [tile_lag $name] + $::clock_mean_offset }]
  }
  return [expr { $target + $::clock_mean_offset }]
}

# SMALLER CELLS BEFORE PADDING
# The group trees' nodes, taps, leaves and the buffers behind the gates took one size each, and
# most drive far less than it is made for: in release 3.0 a tap drove 2.1 pins on average and a
# leaf 2.1 gates, and the tree's cells drew 15.4 mW in the sustained window. A smaller cell is
# later, so it takes the place of padding: each node and then each tile takes the smallest
# buffers whose rated load covers their pins and wire, and keeps them only where every tile
# below stays within its aim. The target was set with the full cells, so it does not move.
# Rated loads give about 0.1 ns of output slew at typical. Pin capacitance in fF, typical; wire
# by half-perimeter at the clock wire's 0.145 fF/um.
set rated_loads {sg13g2_buf_1 23.4 sg13g2_buf_2 46.8 sg13g2_buf_4 93.6 sg13g2_buf_8 187.2 sg13g2_buf_16 374.4}
set pin_caps {sg13g2_buf_1 2.26 sg13g2_buf_2 2.62 sg13g2_buf_4 3.70 sg13g2_buf_8 8.57 sg13g2_buf_16 17.05
  sg13g2_slgcp_1 4.98 sg13g2_sdfrbpq_1 2.94 sg13g2_sdfrbpq_2 3.10}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc load_cell { inst smallest } {
  upvar rated_loads rated_loads pin_caps pin_caps dbu dbu
  set net [[$inst findITerm X] getNet]
  set xs {}
  set ys {}
  set pins 0.0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
    if { [$iterm isInputSignal] } {
      set master [[$iterm getInst] getMaster]
      set pins [expr { $pins + ([$master isBlock] ? 3.8
        : ([dict exists $pin_caps [$master getName]] ? [dict get $pin_caps [$master getName]] : 5.0)) }]
    }
  }
  set load [expr { $pins + 0.145 * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  set started 0
  foreach {cell rated} $rated_loads {
    if { $cell eq $smallest } {
      set started 1
    }
    if { $started && $load <= $rated } {
      return $cell
    }
  }
  return [[$inst getMaster] getName]
}

# Buffers of a tile below its tap: leaves, and the drivers and buffers behind its gates. The leaf
# chains of registers on no gate keep their cells, which match a gate's delay.
proc tile_cells { tap_net } {
  set found {}
  set queue [list $tap_net]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if { [regexp {_(match|local)[0-9]+_driver$} $name] } {
        continue
      }
      set output [$inst findITerm X]
      if { $output eq "NULL" } {
        set output [$inst findITerm GCLK]
      } elseif { [llength [lsearch -all -regexp [lmap load [[$output getNet] getITerms] { [$load getInst] getName }] {_match[0-9]+_driver$}]] > 0 } {
        continue
      } else {
        lappend found $inst
      }
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}

proc try_cells { changes tiles } {
  upvar db db corner corner probes probes offsets offsets target target macro_lead macro_lead \
    capture_lag capture_lag macro_trunks macro_trunks macro_leads macro_leads capture_lags capture_lags
  foreach change $changes {
    lassign $change inst before after
    $inst swapMaster [$db findMaster $after]
  }
  estimate_parasitics -placement
  foreach tile $tiles {
    if { [clock_arrival [dict get $probes $tile] $corner] > [group_aim $tile] + [dict get $offsets $tile] } {
      foreach change $changes {
        lassign $change inst before after
        $inst swapMaster [$db findMaster $before]
      }
      return 0
    }
  }
  return [llength $changes]
}

# Tiles that clock port registers, and the nodes above them, keep release 3.0's cells and padding:
# the chip's clock branch is balanced to those registers at every corner, and smaller cells and
# sg13g2_buf_1 pads carry more of their delay at slow than the cells that they replace (in a trial
# with them, the port registers came 24 ps early at fast with slow matched).
set port_cells {}
foreach {inputs outputs} {
  {in_valid in_data* in_keep* in_last in_eoc} {in_ready}
  {eg_ready ack_valid ack_data*} {eg_valid eg_data* eg_first eg_last ack_ready}
} {
  foreach cell [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
                  [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
  }
}
set port_tile_nets {}
foreach net $::tile_nets {
  foreach pin [lindex [clock_sinks [$net getName]] 0] {
    if { [dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]] } {
      lappend port_tile_nets [$net getName]
      break
    }
  }
}
set ::port_tile_names $port_tile_nets
set port_nodes {}
foreach node $::tile_nodes {
  lassign $node node_net tiles
  foreach tile $tiles {
    if { [$tile getName] in $port_tile_nets } {
      lappend port_nodes $node_net
      break
    }
  }
}

# The portrait outline (CLOCK_SMALLER_CELLS 0) keeps release 3.0's cells everywhere, because its
# clock slew at the flops must stay within 120 ps at typical, and the smaller cells gave 130 ps.
set smaller 0
set smaller_cells [expr { ![info exists ::env(CLOCK_SMALLER_CELLS)] || $::env(CLOCK_SMALLER_CELLS) ne "0" }]
foreach node [expr { $smaller_cells ? [lreverse $::tile_nodes] : {} }] {
  lassign $node node_net tiles
  if { $node_net in $port_nodes } {
    continue
  }
  set driver [[[$block findNet $node_net] getFirstOutput] getInst]
  set cell [load_cell $driver sg13g2_buf_4]
  if { $cell ne [[$driver getMaster] getName] } {
    incr smaller [try_cells [list [list $driver [[$driver getMaster] getName] $cell]] [lmap tile $tiles { $tile getName }]]
  }
}

foreach net [expr { $smaller_cells ? $::tile_nets : {} }] {
  if { [$net getName] in $port_tile_nets } {
    continue
  }
  set changes {}
  foreach inst [concat [list [[$net getFirstOutput] getInst]] [tile_cells $net]] {
    set cell [load_cell $inst sg13g2_buf_2]
    if { $cell ne [[$inst getMaster] getName] } {
      lappend changes [list $inst [[$inst getMaster] getName] $cell]
    }
  }
  if { [llength $changes] > 0 } {
    set kept [try_cells $changes [list [$net getName]]]
    if { $kept == 0 && [llength $changes] > 1 } {
      set kept [try_cells [lrange $changes 1 end] [list [$net getName]]]
    }
    incr smaller $kept
  }
}
puts "clock_balance: $smaller cells of the group trees made smaller ahead of padding; [llength $port_tile_nets] port tiles and [llength $port_nodes] nodes above them kept"

# PADDING
# One buffer at a time, because the delay of each depends on the load that follows it. The first
# step is taken as about one pad buffer's delay at the slow corner, so that a small shortfall
# gets none. The group trees are padded ahead of the cell that drives a node or a tile, where the
# fanout is one, so a small cell carries the delay. Release 3.0 padded on the node's or tap's own
# net, which drove all of its loads: its sg13g2_buf_8 node pads drew 0.97 mW and the sg13g2_buf_2
# tile pads 0.54 mW in the sustained window. The other trees, and the port tiles and the nodes above
# them, are padded on their net as before.
set pad_step 0.1
set lead_pad_cell sg13g2_buf_1
proc pad_tree { net probe aim corner cell name step ahead } {
  if { $ahead } {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
    set input [get_full_name [get_pins -of_objects $driver -filter "direction == input"]]
  }
  set arrival [clock_arrival $probe $corner]
  set count 0
  while { $arrival + $step / 2.0 < $aim && $count < 40 } {
    if { $ahead } {
      insert_buffer -load_pins [list $input] -buffer_cell $cell -buffer_name ${name}_pad -net_name ${name}_pad
    } else {
      insert_buffer -net $net -buffer_cell $cell -buffer_name ${name}_pad -net_name ${name}_pad
    }
    estimate_parasitics -placement
    set later [clock_arrival $probe $corner]
    set step [expr { $later - $arrival }]
    set arrival $later
    incr count
  }
  return $count
}

# SHARED PADDING
# Delay that every tile below a node of the group trees needs goes in once, at the node, and
# each tile then takes only what is left. A node comes before the nodes below it.
set padded 0
foreach node [lreverse $::tile_nodes] {
  lassign $node node_net tiles
  set least Inf
  set least_tile ""
  foreach tile $tiles {
    set tile [$tile getName]
    set need [expr { [group_aim $tile] + [dict get $offsets $tile] - [clock_arrival [dict get $probes $tile] $corner] }]
    if { $need < $least } {
      set least $need
      set least_tile $tile
    }
  }
  if { $least_tile ne "" && $least > $pad_step / 2.0 } {
    set ahead [expr { $node_net ni $port_nodes }]
    incr padded [pad_tree $node_net [dict get $probes $least_tile] [expr { [group_aim $least_tile] + [dict get $offsets $least_tile] }] \
      $corner [expr { $ahead ? $lead_pad_cell : $node_pad_cell }] [string map {. _ [ _ ] _ \\ _} clock_$node_net] $pad_step $ahead]
  }
}
set shared $padded

dict for {name net} [dict merge $groups $macro_trunks] {
  set aim [expr { [group_aim $name] + [dict get $offsets $name] }]
  set ahead [expr { [string match clock_tile_* $name] && $name ni $port_tile_nets }]
  incr padded [pad_tree $net [dict get $probes $name] $aim $corner [expr { $ahead ? $lead_pad_cell : $pad_cell }] \
    [string map {. _ [ _ ] _ \\ _} clock_$name] $pad_step $ahead]
}

# LATENCIES AFTER
dict for {name net} [dict merge $groups $macro_trunks] {
  lassign [clock_sinks $net [expr { $name ne "ungated" }]] registers macros
  set pins [expr { [dict exists $macro_trunks $name] ? $macros : $registers }]
  puts $report [format "%-26s %-34s %7d %9.3f %9.3f" $name $net [llength $pins] [dict get $means $name] \
    [lindex [arrival_spread $pins $corner] 1]]
}
puts $report "target $target ns at $corner, macro lead $macro_lead ns, capture lag $capture_lag ns, $padded buffers added: $shared $lead_pad_cell ahead of nodes of the group trees, the rest $lead_pad_cell ahead of taps or $pad_cell on other trees"
close $report

set_dont_touch [get_cells [concat clock_* $root_gates]]
detailed_placement
puts "clock_balance: $padded buffers added, $shared of them at nodes of the group trees"
