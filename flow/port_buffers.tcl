# Every data port needs a buffer of its own next to it. Timing repair after the tree can remove
# the ones of placement, so the missing ones are put back here and kept from later repairs.
set port_buffer_cell sg13g2_buf_4
set port_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# The buffers between a port and the logic: every load of an input, the driver of an output.
# Buffers, inverters and delay cells count, and antenna diodes, which drive nothing, are passed over.
proc port_buffers { port } {
  set net [get_nets -of_objects $port]
  if { [get_property $port direction] eq "input" } {
    set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
  } else {
    set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
  }
  set found {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if { [llength $outputs] == 0 } {
      continue
    }
    if { [llength $inputs] != 1 || [llength $outputs] != 1 } {
      return {}
    }
    lappend found [get_full_name $cell]
  }
  return $found
}

# Antenna area that a cell shows at the port: the gate of its input for an input port, the
# diffusion of its output for an output port. A gate listed on several layers is one gate.
proc port_side_area { master direction } {
  set area 0.0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { $direction eq "input" && [$mterm getIoType] eq "INPUT" && [$mterm hasDefaultAntennaModel] } {
      set pairs [[$mterm getDefaultAntennaModel] getGateArea]
    } elseif { $direction eq "output" && [$mterm getIoType] eq "OUTPUT" } {
      set pairs [$mterm getDiffArea]
    } else {
      continue
    }
    foreach pair $pairs {
      set area [expr { max($area, [lindex $pair 0]) }]
    }
  }
  return $area
}

proc buffers_area { buffers direction } {
  set area 0.0
  foreach buffer $buffers {
    set area [expr { $area + [port_side_area [get_property [get_cells $buffer] ref_name] $direction] }]
  }
  return $area
}

# AREAS OF THE VIEW REPLACED
# A grade that replaces another block's views names that block's LEF in PORT_GATE_LEF. Each input's
# buffers must reach the gate area given there and each output's driver the diffusion area,
# because a smaller area could fail a chip net that passed its antenna check with the old views.
set reference_areas {}
if { [info exists ::env(PORT_GATE_LEF)] && $::env(PORT_GATE_LEF) ne "" } {
  set reference_lef $::env(PORT_GATE_LEF)
  set input [open $reference_lef]
  set pin ""
  while { [gets $input line] >= 0 } {
    set words [regexp -inline -all {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set pin [lindex $words 1]
        dict set reference_areas $pin {input 0.0 output 0.0 metal 0.0}
      }
      ANTENNAPARTIALMETALAREA {
        if { $pin eq "" || ![string is double -strict [lindex $words 1]] } {
          error "port_buffers: cannot read '[string trim $line]' in $reference_lef"
        }
        dict set reference_areas $pin metal [expr { [dict get $reference_areas $pin metal] + [lindex $words 1] }]
      }
      ANTENNAGATEAREA - ANTENNADIFFAREA {
        set area [lindex $words 1]
        if { $pin eq "" || ![string is double -strict $area] } {
          error "port_buffers: cannot read '[string trim $line]' in $reference_lef"
        }
        set side [expr { [lindex $words 0] eq "ANTENNAGATEAREA" ? "input" : "output" }]
        set known [dict get $reference_areas $pin $side]
        dict set reference_areas $pin $side [expr { max($known, $area) }]
      }
      END {
        if { [lindex $words 1] eq $pin } {
          set pin ""
        }
      }
    }
  }
  close $input
  if { [dict size $reference_areas] == 0 } {
    error "port_buffers: $reference_lef has no pins"
  }
}

# BUFFERS
set added 0
set resized 0
set kept {}
set port_nets {}
set buffers_of {}
set block [ord::get_db_block]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set net [get_nets -quiet -of_objects $port]
  if { $name in $clock_ports || [$bterm getSigType] in {POWER GROUND}
       || [llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] == 0 } {
    continue
  }
  set direction [get_property $port direction]
  if { [llength [port_buffers $port]] == 0 } {
    puts "port_buffers: $name meets logic"
    insert_buffer -net $net -buffer_cell $port_buffer_cell \
      -buffer_name port_buffer -net_name port_net
    incr added
  }
  set buffers [port_buffers $port]
  if { [llength $buffers] == 0 } {
    error "port_buffers: $name still meets logic without a buffer"
  }

  # A buffer short of the old area takes the smallest size that reaches it. A delay cell or an
  # inverter keeps its place behind a new buffer, and so do several buffers of one input.
  if { [dict size $reference_areas] > 0 } {
    if { ![dict exists $reference_areas $name] } {
      error "port_buffers: $name is not a pin of $reference_lef"
    }
    set needed [dict get $reference_areas $name $direction]
    set area [buffers_area $buffers $direction]
    if { $area < $needed - 1e-6 } {
      set size ""
      foreach candidate $port_buffer_sizes {
        if { [port_side_area $candidate $direction] >= $needed - 1e-6 } {
          set size $candidate
          break
        }
      }
      if { $size eq "" } {
        error "port_buffers: no buffer reaches the $needed um2 of $name in $reference_lef"
      }
      set master [get_property [get_cells [lindex $buffers 0]] ref_name]
      if { [llength $buffers] == 1 && $master in $port_buffer_sizes } {
        puts "port_buffers: $name $master to $size, [format %.4f $area] um2 short of $needed"
        replace_cell [lindex $buffers 0] $size
      } else {
        puts "port_buffers: $name gets a $size ahead of $master, [format %.4f $area] um2 short of $needed"
        insert_buffer -net $net -buffer_cell $size -buffer_name port_buffer -net_name port_net
      }
      incr resized
      set buffers [port_buffers $port]
      set area [buffers_area $buffers $direction]
      if { $area < $needed - 1e-6 } {
        error "port_buffers: $name still has [format %.4f $area] um2 of the $needed in $reference_lef"
      }
    }
  }
  lappend kept {*}$buffers
  lappend port_nets $net
  dict set buffers_of $name $buffers
}
set_dont_touch [get_cells $kept]
puts "port_buffers: $added added, $resized sized for antenna area, [llength $kept] kept"

# BUFFERS AT THE PINS
# Each port's buffers go beside its pin, inside the core, and are legalized afterwards. The
# port's net inside the block is then a short stub, so its antenna areas no longer depend on
# where the logic was placed. The nets are kept too, or hold repair puts delay ahead of the buffer.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set row_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]

# Pins on the east and west edges come closer than a row, so two buffers can share the end of
# one row. The port whose old stub had less metal takes the place at the edge.
set order [lsort -real -index 1 [lmap name [dict keys $buffers_of] {
  list $name [expr { [dict exists $reference_areas $name] ? [dict get $reference_areas $name metal] : 0.0 }]
}]]
set row_ends {}
set farthest 0.0
foreach entry $order {
  set name [lindex $entry 0]
  set pin_box [[$block findBTerm $name] getBBox]
  if { [$pin_box xMin] >= [$core xMax] } {
    set edge east
  } elseif { [$pin_box xMax] <= [$core xMin] } {
    set edge west
  } else {
    set edge ""
  }
  foreach buffer [dict get $buffers_of $name] {
    set inst [sta::sta_to_db_inst [get_cells $buffer]]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr { min(max([$pin_box xCenter] - $width / 2, [$core xMin]), [$core xMax] - $width) }]
    set y [expr { min(max([$pin_box yCenter] - $height / 2, [$core yMin]), [$core yMax] - $height) }]
    set y [expr { $row_bottom + round(double($y - $row_bottom) / $height) * $height }]
    if { $edge ne "" } {
      set used [expr { [dict exists $row_ends "$edge $y"] ? [dict get $row_ends "$edge $y"] : 0 }]
      set x [expr { $edge eq "east" ? [$core xMax] - $used - $width : [$core xMin] + $used }]
      dict set row_ends "$edge $y" [expr { $used + $width }]
    }
    set box [$inst getBBox]
    set move [expr { (abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu) }]
    set farthest [expr { max($farthest, $move) }]
    $inst setLocation [expr { int($x) }] [expr { int($y) }]
    $inst setPlacementStatus PLACED
  }
}
set_dont_touch $port_nets
foreach net $port_nets {
  if { ![[sta::sta_to_db_net $net] isDoNotTouch] } {
    error "port_buffers: net [get_full_name $net] is not kept"
  }
}
puts "port_buffers: [llength $kept] buffers moved to their pins, farthest by [format %.1f $farthest] um"
