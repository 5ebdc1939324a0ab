# SPARE CELLS
# Small groups of ordinary cells for later metal-only changes, one group in each square of a
# grid of spare_pitch over the core where the logic sits: a square with at least spare_least
# standard cells gets a group at the median of those cells, unless a macro or its halo covers
# that point. Squares at the core's north and east edges are cut short. Each group has its own
# tie cells. Every input is tied low, except the flop's reset, which is tied
# inactive, and its scan enable, which joins scan_en so that scan stitching takes the flop into
# a chain. The flop's clock is core_clk; the clock tree script hangs it on the tree of its
# region. Outputs stay open, except the flop's, which the scan chain reads. Cells are named spare_<group>_<kind>.
#
# Runs after global placement and before scan stitching. The logic cells are dont_touch so that
# repairs keep them; the flops stay free, as the tree builder has to reach them.
set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
set spare_dbu $::spare_dbu
set spare_pitch 200.0
set spare_least 60
set spare_halo $::env(MACRO_HALO)
set spare_kinds {
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  inv sg13g2_inv_1
  aoi21 sg13g2_a21oi_1
  mux2 sg13g2_mux2_1
  xor2 sg13g2_xor2_1
  buf sg13g2_buf_2
  flop sg13g2_sdfrbpq_1
}

proc spare_place { inst x y } {
  set master [$inst getMaster]
  $inst setLocation [expr { round($x * $::spare_dbu - [$master getWidth] / 2.0) }] \
    [expr { round($y * $::spare_dbu - [$master getHeight] / 2.0) }]
  $inst setPlacementStatus PLACED
}

proc spare_cell { name master } {
  set found [[ord::get_db] findMaster $master]
  if { $found eq "NULL" } {
    error "spares: no cell $master in the libraries"
  }
  return [odb::dbInst_create $::spare_block $found $name]
}

proc spare_net { name } {
  set net [odb::dbNet_create $::spare_block $name]
  if { $net eq "NULL" } {
    error "spares: net $name exists already"
  }
  return $net
}

# Standard cells and macro boxes, in microns.
set macro_boxes {}
set cell_points {}
foreach inst [$::spare_block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [list [expr { [$box xMin] / double($spare_dbu) - $spare_halo }] \
      [expr { [$box yMin] / double($spare_dbu) - $spare_halo }] \
      [expr { [$box xMax] / double($spare_dbu) + $spare_halo }] \
      [expr { [$box yMax] / double($spare_dbu) + $spare_halo }]]
  } elseif { [[$inst getMaster] getType] eq "CORE" } {
    lappend cell_points [list [expr { [$box xCenter] / double($spare_dbu) }] [expr { [$box yCenter] / double($spare_dbu) }]]
  }
}

set core [$::spare_block getCoreArea]
set core_x0 [expr { [$core xMin] / double($spare_dbu) }]
set core_y0 [expr { [$core yMin] / double($spare_dbu) }]
set core_x1 [expr { [$core xMax] / double($spare_dbu) }]
set core_y1 [expr { [$core yMax] / double($spare_dbu) }]
set columns [expr { int(ceil(($core_x1 - $core_x0) / $spare_pitch)) }]
set rows [expr { int(ceil(($core_y1 - $core_y0) / $spare_pitch)) }]

# Cells in each square of the grid.
set squares [dict create]
foreach point $cell_points {
  lassign $point x y
  set key [list [expr { int(floor(($x - $core_x0) / $spare_pitch)) }] [expr { int(floor(($y - $core_y0) / $spare_pitch)) }]]
  dict lappend squares $key $point
}

proc spare_median { values } {
  set values [lsort -real $values]
  return [lindex $values [expr { [llength $values] / 2 }]]
}

set scan_enable [[$::spare_block findBTerm scan_en] getNet]
set core_clock [[$::spare_block findBTerm core_clk] getNet]
set group 0
set report [open $::env(REPORTS_DIR)/spares.rpt w]
puts $report [format "%-6s %9s %9s %6s" group x_um y_um cells]
for { set column 0 } { $column < $columns } { incr column } {
  for { set row 0 } { $row < $rows } { incr row } {
    set key [list $column $row]
    set points [expr { [dict exists $squares $key] ? [dict get $squares $key] : {} }]
    set count [llength $points]
    if { $count < $spare_least } {
      continue
    }
    set x [spare_median [lmap point $points { lindex $point 0 }]]
    set y [spare_median [lmap point $points { lindex $point 1 }]]
    set blocked 0
    foreach box $macro_boxes {
      lassign $box bx0 by0 bx1 by1
      if { $x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1 } {
        set blocked 1
      }
    }
    if { $blocked } {
      continue
    }
    set prefix spare_$group
    set low [spare_net ${prefix}_low]
    set high [spare_net ${prefix}_high]
    set tie_low [spare_cell ${prefix}_tielo sg13g2_tielo]
    [$tie_low findITerm L_LO] connect $low
    set tie_high [spare_cell ${prefix}_tiehi sg13g2_tiehi]
    [$tie_high findITerm L_HI] connect $high
    spare_place $tie_low [expr { $x - 6.0 }] $y
    spare_place $tie_high [expr { $x + 6.0 }] $y
    set offset -24.0
    foreach {kind master} $spare_kinds {
      set inst [spare_cell ${prefix}_$kind $master]
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        switch -- [[$iterm getMTerm] getName] {
          CLK { $iterm connect $core_clock }
          RESET_B { $iterm connect $high }
          SCE { $iterm connect $scan_enable }
          default { $iterm connect $low }
        }
      }
      if { $kind eq "flop" } {
        # The scan chain goes on from the flop's output, so that output has a net.
        [$inst findITerm Q] connect [spare_net ${prefix}_flop_q]
      }
      spare_place $inst [expr { $x + $offset }] [expr { $y + 4.0 }]
      set offset [expr { $offset + 6.0 }]
      if { $kind ne "flop" } {
        set_dont_touch [get_cells [$inst getName]]
      }
    }
    set_dont_touch [get_cells [list ${prefix}_tielo ${prefix}_tiehi]]
    puts $report [format "%-6d %9.1f %9.1f %6d" $group $x $y $count]
    incr group
  }
}
close $report
puts "spares: $group groups of [expr { [llength $spare_kinds] / 2 }] cells and two tie cells, one in each square of $spare_pitch um with logic"
