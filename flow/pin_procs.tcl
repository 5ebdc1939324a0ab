proc ports { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Spreads the ports evenly from one point to another along an edge.
proc place_row { names layer x0 y0 x1 y1 } {
  set count [llength $names]
  set steps [expr { max($count - 1, 1) }]
  set index 0
  foreach name $names {
    set x [expr { $x0 + ($x1 - $x0) * $index / double($steps) }]
    set y [expr { $y0 + ($y1 - $y0) * $index / double($steps) }]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Every port needs a place. A port that was added later must get one in the pin script.
proc check_pins_placed { } {
  set block [ord::get_db_block]
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
      lappend unplaced [$bterm getName]
    }
  }
  if { [llength $unplaced] > 0 } {
    error "pins: no edge for [join $unplaced {, }]"
  }
}
