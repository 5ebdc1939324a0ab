# Hooks are sourced inside a procedure, so what the procedures below share is global.
set ::scan_block [ord::get_db_block]
set ::scan_band 20.0
set core_chains 7

# Walks a clock net back through clock gates and buffers to its input port.
proc clock_port { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "OUTPUT" } {
        continue
      }
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if { $input ne "NULL" } {
          set next [$input getNet]
          break
        }
      }
    }
    if { $next eq "NULL" } {
      return ""
    }
    set net $next
  }
  return ""
}

# A synchronizer's first stage takes its D from a tie cell (reset synchronizer) or
# straight from a flop on the other clock.
proc first_stage { inst } {
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if { [$iterm getIoType] ne "OUTPUT" } {
      continue
    }
    set driver [$iterm getInst]
    if { [string match sg13g2_tie* [[$driver getMaster] getName]] } {
      return 1
    }
    if { [dict exists $::scan_clock $driver] && [dict get $::scan_clock $driver] ne [dict get $::scan_clock $inst] } {
      return 1
    }
  }
  return 0
}

# A macro's capture flop takes its D straight from the macro. Its clock tile stands under the
# macro's pins, up to 0.25 ns later than the registers' mean, and a chain's end flops are port
# registers of the scan ports, which the port skew counts.
proc macro_capture { inst } {
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" && [[[$iterm getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}

# Orders flops along bands of the die, turning at the end of each band.
proc snake_order { flops direction } {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr { int(floor($y / $::scan_band)) }]
    set along [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list $inst $band $along]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $direction $keyed]
  return [lmap item $keyed { lindex $item 0 }]
}

# Down the west half and back up the east half, so that both ends are near the
# scan ports on the north edge. No chain ends on a synchronizer's first stage, and
# neither end is a macro's capture flop.
proc chain_order { flops } {
  set flops [lsort -real -index 1 $flops]
  set half [expr { [llength $flops] / 2 }]
  set order [concat \
    [snake_order [lrange $flops 0 [expr { $half - 1 }]] -decreasing] \
    [snake_order [lrange $flops $half end] -increasing]]
  for { set last [expr { [llength $order] - 1 }] } { $last >= 0 } { incr last -1 } {
    set inst [lindex $order $last]
    if { ![first_stage $inst] && ![macro_capture $inst] } {
      break
    }
  }
  if { $last < 0 } {
    error "scan_stitch: every flop of a chain is a synchronizer's first stage or a macro's capture flop"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  for { set first 0 } { $first < [llength $order] - 1 } { incr first } {
    if { ![macro_capture [lindex $order $first]] } {
      break
    }
  }
  return [concat [list [lindex $order $first]] [lreplace $order $first $first]]
}

# Removes a net that drives nothing, and the cells that only fed it.
proc remove_if_dead { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      lappend drivers [$iterm getInst]
    } elseif { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      return
    }
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
           && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input [lsort -unique $inputs] {
      remove_if_dead $input
    }
  }
  odb::dbNet_destroy $net
}

# The scan output keeps its port buffer, if it has one, and takes the last flop's output.
proc drive_port { bterm net } {
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
      set input [[$iterm getInst] findITerm A]
      set old_net [$input getNet]
      $input disconnect
      $input connect $net
      remove_if_dead $old_net
      return
    }
  }
  $bterm disconnect
  $bterm connect $net
  remove_if_dead $port_net
}

proc stitch { index order } {
  set previous [[$::scan_block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  drive_port [$::scan_block findBTerm "scan_out\[$index\]"] $previous
}

# FLOPS BY CLOCK
set dbu [$::scan_block getDbUnitsPerMicron]
set ::scan_clock [dict create]
set core_flops {}
set ring_flops {}
foreach inst [$::scan_block getInsts] {
  if { ![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  dict set ::scan_clock $inst $clock
  set box [$inst getBBox]
  set flop [list $inst [expr { [$box xCenter] / double($dbu) }] [expr { [$box yCenter] / double($dbu) }]]
  switch -- $clock {
    core_clk { lappend core_flops $flop }
    ring_clk { lappend ring_flops $flop }
    default { error "scan_stitch: [$inst getName] is clocked from '$clock'" }
  }
}

# CHAINS 0 TO 6, CORE CLOCK, BY STRIPS OF EQUAL COUNT FROM WEST TO EAST
set core_flops [lsort -real -index 1 $core_flops]
set count [llength $core_flops]
set chains {}
for { set index 0 } { $index < $core_chains } { incr index } {
  set first [expr { $index * $count / $core_chains }]
  set last [expr { ($index + 1) * $count / $core_chains - 1 }]
  lappend chains [chain_order [lrange $core_flops $first $last]]
}

# CHAIN 7, RING CLOCK
lappend chains [chain_order $ring_flops]

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock flops "first and last flop"]
for { set index 0 } { $index < [llength $chains] } { incr index } {
  set order [lindex $chains $index]
  stitch $index $order
  puts $report [format "%-6d %-9s %7d  %s %s" $index [dict get $::scan_clock [lindex $order 0]] \
    [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
puts "scan_stitch: [llength $chains] chains over $count core flops and [llength $ring_flops] ring flops"
