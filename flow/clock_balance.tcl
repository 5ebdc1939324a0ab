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

# Gates on the ungated tree (epoch and ring counters) each have a tree of their own.
set root_gates {u_gate_cmp.u_cell u_gate_rep.u_cell u_gate_ack.u_cell}
foreach name $::local_gate_cells {
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  dict set groups $name [get_full_name [get_nets -of_objects $output]]
}

set macro_trunks {}
foreach name {compressor_head compressor_history replay_even replay_odd descriptors} {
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
  lassign [clock_sinks $net [expr { $name eq "ack" || [string match clock_tile_* $name] }]] registers macros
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
  set target [expr { max($target, [dict get $means $name] + $macro_lead) }]
}
puts "clock_balance: register target [format %.3f $target] ns at $corner"

proc group_aim { name } {
  upvar target target macro_lead macro_lead capture_lag capture_lag macro_trunks macro_trunks
  if { [dict exists $macro_trunks $name] } {
    return [expr { $target - $macro_lead }]
  }
  if { [string match clock_tile_capture* $name] } {
    return [expr { $target + $capture_lag }]
  }
  return $target
}

# PADDING
# One buffer at a time, because the delay of each depends on the load that follows it. The first
# step is taken as about one pad buffer's delay at the slow corner, so that a small shortfall
# gets none.
set pad_step 0.1
proc pad_tree { net probe aim corner cell name step } {
  set arrival [clock_arrival $probe $corner]
  set count 0
  while { $arrival + $step / 2.0 < $aim && $count < 40 } {
    insert_buffer -net $net -buffer_cell $cell -buffer_name ${name}_pad -net_name ${name}_pad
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
# each tile then takes only what is left. A node comes before the nodes below it. A node drives
# trunk cells over long wires, on which one sg13g2_buf_2 added up to 0.5 ns and overshot, so
# node padding takes sg13g2_buf_8.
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
    incr padded [pad_tree $node_net [dict get $probes $least_tile] [expr { [group_aim $least_tile] + [dict get $offsets $least_tile] }] \
      $corner $node_pad_cell [string map {. _} clock_$node_net] $pad_step]
  }
}
set shared $padded

dict for {name net} [dict merge $groups $macro_trunks] {
  set aim [expr { [group_aim $name] + [dict get $offsets $name] }]
  incr padded [pad_tree $net [dict get $probes $name] $aim $corner $pad_cell [string map {. _} clock_$name] $pad_step]
}

# LATENCIES AFTER
dict for {name net} [dict merge $groups $macro_trunks] {
  lassign [clock_sinks $net [expr { $name eq "ack" || [string match clock_tile_* $name] }]] registers macros
  set pins [expr { [dict exists $macro_trunks $name] ? $macros : $registers }]
  puts $report [format "%-26s %-34s %7d %9.3f %9.3f" $name $net [llength $pins] [dict get $means $name] \
    [lindex [arrival_spread $pins $corner] 1]]
}
puts $report "target $target ns at $corner, macro lead $macro_lead ns, capture lag $capture_lag ns, $padded buffers added: $shared $node_pad_cell at nodes of the group trees, the rest $pad_cell"
close $report

set_dont_touch [get_cells [concat clock_* $root_gates]]
detailed_placement
puts "clock_balance: $padded buffers added, $shared of them at nodes of the group trees"
