source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_FLOW_DIR)/routed_edits.tcl
source $::env(PROJECT_FLOW_DIR)/routed_checks.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# MARGINS
# Sizing keeps 0.2 ns of setup slack at slow, as the repair after routing does, because sign-off
# has read the window paths about 0.12 ns worse than the flow. The routed result must keep 0.1 ns.
# Sign-off's hold bar at fast is 0.05 ns, and the flow read hold 5 ps better than sign-off on
# release 3.0's layout, so the flow must keep 0.06 ns.
set setup_margin 0.2
set setup_floor 0.1
set hold_floor 0.06

define_process_corner -ext_model_index 0 X
read_extraction $::env(RESULTS_DIR)/5_4_power_start.spef
set report [open $::env(REPORTS_DIR)/5_4_power.rpt w]
puts $report [timing_line before]

# CELLS LEFT AS THEY ARE
# The clock network (every cell with the clock on an output), every cell on a port's net (the port
# buffers and the core_clk buffer) and the spare cells. The marks set here are taken off again
# before the database is written.
set block [ord::get_db_block]
set kept {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    dict set kept [$inst getName] $inst
  }
}
foreach cell [get_cells *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if { [llength [get_property $pin clocks]] > 0 } {
      dict set kept [get_full_name $cell] [sta::sta_to_db_inst $cell]
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach iterm [$net getITerms] {
    dict set kept [[$iterm getInst] getName] [$iterm getInst]
  }
}
set marked {}
dict for {name inst} $kept {
  if { ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend marked $inst
  }
}
puts $report "[dict size $kept] cells kept, [llength $marked] of them marked for this stage"

# SIZING
# Recovery takes every cell with slack beyond the margin. repair_design then gives back the slew
# and capacitance margins of the repair after routing where a smaller cell took them.
#
# The wires of the changed nets are not taken off here, unlike in the repair after routing. The
# incremental global route takes off only the wires whose pins changed, and detailed routing goes
# on from the rest. With every touched net taken off, the router led some nets round a congested
# region at four times their length (0.08 to 0.35 pF), past the capacitance limit.
remove_fillers
set snapshot [layout_snapshot]
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $setup_margin -verbose
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental

route_and_repair_antennas $::env(REPORTS_DIR)/5_4_power_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/5_4_power_antennas.log

foreach inst $marked {
  $inst setDoNotTouch 0
}

# CHANGES BY CELL
lassign $snapshot cells_before
set changes {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $cells_before $name] } {
    incr added
    continue
  }
  set old [lindex [dict get $cells_before $name] 0]
  if { $old eq $master } {
    continue
  }
  if { [dict exists $kept $name] } {
    error "power_sizing: $name is kept, but went from $old to $master"
  }
  dict incr changes "$old $master"
}
set resized 0
foreach entry [lsort -index 2 -integer -decreasing [lmap {pair count} $changes { list {*}$pair $count }]] {
  puts $report [format "%-20s -> %-20s %5d" {*}$entry]
  incr resized [lindex $entry 2]
}
puts $report "$resized cells resized, $added added"

# ROUTED RESULT
read_extraction $::env(RESULTS_DIR)/5_4_power.spef

# A repair on the extracted parasitics, with the kept cells marked, after which the touched nets
# are routed again and the layout extracted anew. The script runs in the caller's scope.
proc repair_routed { marked report label stem script } {
  foreach inst $marked {
    $inst setDoNotTouch 1
  }
  set snapshot [layout_snapshot]
  global_route -start_incremental
  uplevel 1 $script
  detailed_placement
  check_placement -verbose
  puts $report "$label: [unroute_touched $snapshot] nets routed again"
  global_route -end_incremental
  route_and_repair_antennas $::env(REPORTS_DIR)/${stem}_drc.rpt
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
  foreach inst $marked {
    $inst setDoNotTouch 0
  }
  read_extraction $::env(RESULTS_DIR)/5_4_power.spef
}

# LIMITS ON THE ROUTED WIRE
# A net that the router leads round a congested region can pass its limits on the routed wire,
# which the estimate before routing did not see (two nets of the portrait outline at 0.32 and
# 0.34 pF against 0.30 pF). Their drivers are sized on the extracted parasitics, with the same cells
# kept, and the touched nets are routed again.
if { [limit_violations] > 0 } {
  puts $report [timing_line routed]
  repair_routed $marked $report limits 5_4_power_limits {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  }
}
# SETUP ON THE ROUTED WIRE
# The reroute of the sized cells can lead a net round a congested region, which the estimate of
# the sizing did not see. In the portrait outline with the match search's reads held after a string
# at the maximum, the history address path from s4_history (the decision loop) fell from 0.21 ns
# in that estimate to 0.02 ns on the routed wire, the only path under the floor. Paths under the
# floor are repaired on the extracted parasitics, with the same cells kept and without recovery,
# and the touched nets are routed again, up to twice.
for { set round 0 } { $round < 2 && [worst_slack slow setup] < $setup_floor } { incr round } {
  puts $report [timing_line setup]
  repair_routed $marked $report setup 5_4_power_setup {
    repair_timing -setup -setup_margin $setup_margin -verbose
  }
}

# RECOVERY OF THE CORE RESET
# The reset reaches the replay window through a chain of the placement's slew buffers, which the
# sizing above can make smaller, and the timing repairs do not mend a recovery path. In the portrait
# outline with the mended RTL three window flops were left at -0.12 to -0.03 ns after routing. Each
# buffer that drives a path from the reset into a flop under the setup floor takes the next size,
# up to three times, and the touched nets are routed again.
set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
for { set round 0 } { $round < 3 && [worst_recovery slow] < $setup_floor } { incr round } {
  puts $report [timing_line recovery]
  set snapshot [layout_snapshot]
  global_route -start_incremental
  set sized {}
  foreach path [find_timing_paths -path_delay max -scenes slow -path_group asynchronous \
                  -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_floor] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
    set net [[$inst findITerm RESET_B] getNet]
    while { $net ne "NULL" } {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
        break
      }
      if { [dict exists $larger [[$driver getMaster] getName]] && ![dict exists $sized [$driver getName]]
           && ![$driver isDoNotTouch] } {
        replace_cell [get_cells [$driver getName]] [dict get $larger [[$driver getMaster] getName]]
        dict set sized [$driver getName] 1
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  if { [dict size $sized] == 0 } {
    error "power_sizing: recovery under [expr { $setup_floor }] ns with no buffer left to size on its paths"
  }
  detailed_placement
  check_placement -verbose
  puts $report "recovery: [dict size $sized] buffers sized, [unroute_touched $snapshot] nets routed again"
  global_route -end_incremental
  route_and_repair_antennas $::env(REPORTS_DIR)/5_4_power_recovery_drc.rpt
  read_extraction $::env(RESULTS_DIR)/5_4_power.spef
}
puts $report [timing_line after]
close $report
finish_routed_stage power_sizing 5_4_power $setup_floor $hold_floor
