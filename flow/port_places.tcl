source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_FLOW_DIR)/routed_edits.tcl
source $::env(PROJECT_FLOW_DIR)/routed_checks.tcl
load_design 5_4_power.odb 5_4_power.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# PORT CELLS AT AN EARLIER RELEASE'S PLACES
# The cell on each listed pin's net takes the master, place and orientation that the table gives
# (PORT_PLACES, written by scripts/port_places.py from an earlier release's routed DEF). The pin's
# wire then runs as it ran there, and the pin's partial antenna areas in the LEF stay within that
# release's. The wires of each listed pin's net, of the nets of every cell that moved, and of every
# other signal net with a wire within PORT_CLEARANCE um of the straight path from the pin to its
# cell are taken off, and the router wires them again.
#
# A cell of the table is faster or slower than the one that it replaces, so hold at fast is mended
# back towards the worst hold that the stage started from, by buffers after the port cells, and a
# listed pin's net must still reach its one cell at the end.
set clearance $::env(PORT_CLEARANCE)
set setup_floor 0.1
set hold_floor 0.06

define_process_corner -ext_model_index 0 X
read_corner_spefs $::env(RESULTS_DIR)/5_4_power.spef
set hold_start [worst_slack fast hold]

set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
set orients {N R0 S R180 FN MY FS MX}
set report [open $::env(REPORTS_DIR)/5_5_ports.rpt w]

set rows {}
set input [open $::env(PORT_PLACES) r]
foreach line [split [read $input] "\n"] {
  if { [string trim $line] eq "" || [string index $line 0] eq "#" } {
    continue
  }
  set fields [split $line "\t"]
  if { [llength $fields] != 6 || ![dict exists $orients [lindex $fields 5]] } {
    error "port_places: cannot read the line '$line' of $::env(PORT_PLACES)"
  }
  lappend rows $fields
}
close $input
if { [llength $rows] == 0 } {
  error "port_places: $::env(PORT_PLACES) lists no pin"
}

remove_fillers
set snapshot [layout_snapshot]
global_route -start_incremental

# A rectangle in database units from two others, grown by a margin in um.
proc hull { a b margin } {
  set m [expr { round($margin * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  list [expr { min([$a xMin], [$b xMin]) - $m }] [expr { min([$a yMin], [$b yMin]) - $m }] \
    [expr { max([$a xMax], [$b xMax]) + $m }] [expr { max([$a yMax], [$b yMax]) + $m }]
}

set corridors {}
set port_cells {}
set port_nets {}
set moved {}
set statuses {}
foreach row $rows {
  lassign $row pin earlier master x y orient
  set bterm [$block findBTerm $pin]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    error "port_places: no pin $pin with a net"
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    error "port_places: the net of $pin reaches [llength $iterms] cells, not one"
  }
  set inst [[lindex $iterms 0] getInst]
  set name [$inst getName]
  set was "[[$inst getMaster] getName] [expr { [lindex [$inst getLocation] 0] / double($db_units) }]\
    [expr { [lindex [$inst getLocation] 1] / double($db_units) }] [$inst getOrient]"
  if { [[$inst getMaster] getName] ne $master } {
    # The port buffers are marked to be left alone by repair; the mark stays.
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells $name] [get_lib_cells */$master]
    $inst setDoNotTouch $kept
  }
  dict set statuses $name [$inst getPlacementStatus]
  $inst setOrient [dict get $orients $orient]
  $inst setLocation [expr { round($x * $db_units) }] [expr { round($y * $db_units) }]
  $inst setPlacementStatus FIRM
  lappend moved $inst
  dict set port_nets [$net getName] $net
  dict set port_cells $pin $name
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  lappend corridors [hull $pin_box [$inst getBBox] $clearance]
  puts $report "$pin: $name from $was to $master $x $y $orient"
}

# The other cells stay where they are, but for any that a moved cell now covers. Such a cell first
# slides along its row, off the moved cell, so that its pins stay in their columns as far as they
# can (a cell on another port's net would otherwise change that pin's wire); only where its new
# place overlaps yet another cell is it left to the legalizer.
proc overlaps { a b } {
  expr { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set free {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  foreach cell $moved {
    if { [overlaps [$inst getBBox] [$cell getBBox]] } {
      set box [$inst getBBox]
      set other [$cell getBBox]
      if { [$box xMin] + [$box xMax] < [$other xMin] + [$other xMax] } {
        set shift [expr { [$other xMin] - [$box xMax] }]
        set shift [expr { -$site_width * int(ceil(-$shift / double($site_width))) }]
      } else {
        set shift [expr { [$other xMax] - [$box xMin] }]
        set shift [expr { $site_width * int(ceil($shift / double($site_width))) }]
      }
      lassign [$inst getLocation] x y
      $inst setLocation [expr { $x + $shift }] $y
      puts $report "[$inst getName] was covered by [$cell getName], slid by [expr { $shift / double($db_units) }] um"
      dict set free [$inst getName] $inst
    }
  }
}
dict for {name inst} $free {
  foreach other [$block getInsts] {
    if { $other ne $inst && [$other getPlacementStatus] ne "NONE" && [overlaps [$inst getBBox] [$other getBBox]] } {
      puts $report "$name still overlaps [$other getName] and is left to the legalizer"
      break
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose

foreach inst [concat $locked [dict values $free]] {
  $inst setPlacementStatus PLACED
}
foreach inst $moved {
  $inst setPlacementStatus [dict get $statuses [$inst getName]]
}

# Wires in the corridors from each pin to its cell, on signal nets; clock wires stay.
set cleared {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL" } {
    continue
  }
  $shapes begin [$net getWire]
  while { [$shapes next $shape] } {
    foreach corridor $corridors {
      lassign $corridor x0 y0 x1 y1
      if { [$shape xMin] < $x1 && $x0 < [$shape xMax] && [$shape yMin] < $y1 && $y0 < [$shape yMax] } {
        dict set cleared [$net getName] $net
      }
    }
  }
}
set cleared [dict merge $cleared $port_nets]
dict for {name net} $cleared {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts $report "[dict size $cleared] nets taken off in the corridors: [lsort [dict keys $cleared]]"
puts $report "[unroute_touched $snapshot] nets of moved or resized cells taken off"
global_route -end_incremental
route_and_repair_antennas $::env(REPORTS_DIR)/5_5_ports_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/5_5_ports_antennas.log

read_extraction $::env(RESULTS_DIR)/5_5_ports.spef

# HOLD
# On the extracted wires, each register input whose hold at fast fell below where the stage started
# gets a sg13g2_buf_1 ahead of it, which only it may place; the other cells are locked meanwhile.
# A port is never buffered here, since its net is what the table keeps.
set hold_routed [worst_slack fast hold]
puts $report [format "hold at fast %7.3f ns before the stage, %7.3f ns routed" $hold_start $hold_routed]
set low {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 \
                    -slack_max [expr { $hold_start - 0.0005 }]] {
  set pin [get_property $path_end endpoint]
  if { [get_property $pin is_port] } {
    error "port_places: hold at fast at the port [get_full_name $pin] fell to [get_property $path_end slack] ns"
  }
  lappend low [get_full_name $pin]
  puts $report [format "hold at fast %7.3f ns at %s" [get_property $path_end slack] [get_full_name $pin]]
}
if { [llength $low] > 0 } {
  set statuses {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] in {PLACED FIRM} } {
      dict set statuses [$inst getName] [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  set snapshot [layout_snapshot]
  global_route -start_incremental
  foreach pin $low {
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $pin] -buffer_name port_hold -net_name port_hold_net
  }
  detailed_placement
  check_placement -verbose
  dict for {name entry} $statuses {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
  }
  puts $report "[llength $low] hold buffers, [unroute_touched $snapshot] nets taken off"
  global_route -end_incremental
  route_and_repair_antennas $::env(REPORTS_DIR)/5_5_ports_hold_drc.rpt
  check_antennas -report_file $::env(REPORTS_DIR)/5_5_ports_hold_antennas.log
  read_extraction $::env(RESULTS_DIR)/5_5_ports.spef
}
foreach row $rows {
  set pin [lindex $row 0]
  set iterms [[[$block findBTerm $pin] getNet] getITerms]
  if { [llength $iterms] != 1 || [[[lindex $iterms 0] getInst] getName] ne [dict get $port_cells $pin] } {
    error "port_places: the net of $pin no longer reaches [dict get $port_cells $pin] alone"
  }
}

# ROUTED RESULT
puts $report [timing_line after]
close $report
finish_routed_stage port_places 5_5_ports $setup_floor $hold_floor
