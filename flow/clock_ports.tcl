# PORT REGISTERS
# The chip's clock branch is balanced to the port registers of the release that the design
# replaces, so their mean arrival on each edge is held to that release's figure at the end of
# the tree stage (CLOCK_PORT_ARRIVAL, edge and ns at slow, parasitics by placement, the mode's
# constraints). That release padded some port tiles past the target, and a tree balanced closer
# to it leaves them early: the earliest tile of the edge furthest below its figure takes one more
# pad on its net, release 3.0's padding, at a time, until every edge is within 5 ps.
if { [info exists ::env(CLOCK_PORT_ARRIVAL)] && $::env(CLOCK_PORT_ARRIVAL) ne "" } {
  set edge_pins [dict create]
  foreach {edge inputs outputs} {
    west {in_valid in_data* in_keep* in_last in_eoc} {in_ready}
    east {eg_ready ack_valid ack_data*} {eg_valid eg_data* eg_first eg_last ack_ready}
  } {
    set cells [dict create]
    foreach cell [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
                    [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]] {
      dict set cells [get_full_name $cell] 1
    }
    dict set edge_pins $edge {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if { [dict exists $cells [get_full_name $cell]] && ![get_property $cell is_clock_gate] } {
        dict lappend edge_pins $edge $pin
      }
    }
  }

  # Port tiles by edge
  set edge_tiles [dict create]
  foreach name $port_tile_nets {
    set names [lmap pin [lindex [clock_sinks $name] 0] { get_full_name $pin }]
    dict for {edge pins} $edge_pins {
      foreach pin $pins {
        if { [get_full_name $pin] in $names } {
          dict lappend edge_tiles $edge $name
          break
        }
      }
    }
  }

  set port_pads 0
  while { $port_pads < 40 } {
    set short_edge ""
    set shortfall 0.005
    dict for {edge aim} $::env(CLOCK_PORT_ARRIVAL) {
      set mean [lindex [arrival_spread [dict get $edge_pins $edge] $corner] 1]
      if { $aim - $mean > $shortfall && [dict exists $edge_tiles $edge] } {
        set short_edge $edge
        set shortfall [expr { $aim - $mean }]
      }
    }
    if { $short_edge eq "" } {
      break
    }
    set earliest ""
    set earliest_mean Inf
    foreach name [dict get $edge_tiles $short_edge] {
      set mean [lindex [arrival_spread [lindex [clock_sinks $name] 0] $corner] 1]
      if { $mean < $earliest_mean } {
        set earliest $name
        set earliest_mean $mean
      }
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $earliest] -filter "direction == output"]]
    unset_dont_touch $driver
    insert_buffer -net $earliest -buffer_cell $pad_cell \
      -buffer_name [string map {. _ [ _ ] _ \\ _} clock_$earliest]_port_pad -net_name [string map {. _ [ _ ] _ \\ _} clock_$earliest]_port_pad
    set_dont_touch $driver
    estimate_parasitics -placement
    incr port_pads
  }
  if { $port_pads > 0 } {
    set_dont_touch [get_cells clock_*_port_pad*]
  }
  dict for {edge aim} $::env(CLOCK_PORT_ARRIVAL) {
    puts "clock_ports: $edge port registers at [format %.3f [lindex [arrival_spread [dict get $edge_pins $edge] $corner] 1]] ns at $corner (aim $aim)"
  }
  puts "clock_ports: $port_pads pads on port tiles"
}
