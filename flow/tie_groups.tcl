# TIE CELLS OF THE MACROS
# The floorplan gives every tied input its own tie cell. The macros' test, delay and unused pins
# took 1,678 of them in release 3.0 (12,200 um2, 0.3 points of utilization). Pins of one macro
# that lie next to each other take one tie cell, up to the library's fanout limit of eight.
set block [ord::get_db_block]
set tie_fanout 8
set kept 0
set removed 0
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  foreach tie_cell {sg13g2_tielo sg13g2_tiehi} {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [llength [$net getITerms]] != 2 } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie_cell } {
        continue
      }
      set box [[$iterm getMTerm] getBBox]
      lappend pins [list $iterm [$driver getInst] [$box xMin] [$box yMin]]
    }
    set pins [lsort -integer -index 3 [lsort -integer -index 2 $pins]]
    for { set first 0 } { $first < [llength $pins] } { incr first $tie_fanout } {
      set group [lrange $pins $first [expr { $first + $tie_fanout - 1 }]]
      set shared_net [[lindex $group 0 0] getNet]
      foreach pin [lrange $group 1 end] {
        lassign $pin iterm tie
        set net [$iterm getNet]
        $iterm disconnect
        $iterm connect $shared_net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
      }
      incr kept
    }
  }
}
puts "tie_groups: $kept tie cells for the macros' tied pins, $removed removed"
