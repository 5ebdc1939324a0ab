set work $::env(STACK_DIR)
set view_lef $::env(STACK_LEF)
set cell $::env(DESIGN_NAME)
set lower_orientation MX
if { [info exists ::env(STACK_LOWER_ORIENTATION)] && $::env(STACK_LOWER_ORIENTATION) ne "" } {
  set lower_orientation $::env(STACK_LOWER_ORIENTATION)
}
set failures {}

# KIT AND BLOCK LEFS
read_lef $::env(TECH_LEF)
read_lef $view_lef
set master [[ord::get_db] findMaster $cell]
if { $master eq "NULL" } {
  error "$view_lef has no macro $cell"
}

# TEST BLOCK
# Two copies in a column with no gap. The chip mirrors the lower one north-south, so that the north
# pins of both face away from the other copy, whose obstructions cover its whole area.
set file [open $work/stack_top.v w]
puts $file "module stack_top ();\nendmodule"
close $file
read_verilog $work/stack_top.v
link_design stack_top

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set top [expr { 2 * $height }]
$block setDieArea [odb::new_Rect 0 0 $width $top]
place_inst -name lower -cell $cell -location {0 0} -orientation $lower_orientation -status FIRM
place_inst -name upper -cell $cell -location [list 0 [expr { $height / double($micron) }]] -orientation R0 -status FIRM

foreach {copy expected} [list lower [list 0 0 $width $height] upper [list 0 $height $width $top]] {
  set box [[$block findInst $copy] getBBox]
  set placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { $placed ne $expected } {
    lappend failures "the $copy copy covers ($placed), not ($expected)"
  }
}

# SIGNAL PINS
# Every shape must touch the pair's outline and stay off the edge between the copies.
proc microns { values } {
  global micron
  return [join [lmap value $values { format %.2f [expr { $value / double($micron) }] }]]
}

set pins 0
set facing 0
set edge_counts {lower {west 0 east 0 south 0 north 0} upper {west 0 east 0 south 0 north 0}}
foreach {copy other} {lower upper upper lower} {
  foreach iterm [[$block findInst $copy] getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    incr pins
    set name [$mterm getName]
    set shapes [$iterm getGeometries]
    set fault [expr { [llength $shapes] ? "" : "has no shape" }]
    set pin_edge ""
    foreach shape $shapes {
      lassign $shape layer box
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set place "at ([microns [list $x0 $y0 $x1 $y1]]) on [$layer getName]"
      if { ($copy eq "lower" && $y1 >= $height) || ($copy eq "upper" && $y0 <= $height) } {
        set fault "$place lies on the edge shared with the $other copy"
        incr facing
        break
      }
      set edge [expr { $x0 == 0 ? "west" : $x1 == $width ? "east" : $y0 == 0 ? "south" : $y1 == $top ? "north" : "" }]
      if { $edge eq "" } {
        set fault "$place touches no outer edge of the pair"
        break
      }
      if { $pin_edge eq "" } {
        set pin_edge $edge
      }
    }
    if { $fault ne "" } {
      lappend failures "$copy copy $name $fault"
    } else {
      dict set edge_counts $copy $pin_edge [expr { [dict get $edge_counts $copy $pin_edge] + 1 }]
    }
  }
}
if { $pins == 0 } {
  lappend failures "$view_lef has no signal pin"
}

set symmetry [lmap {axis flag} [list X [$master getSymmetryX] Y [$master getSymmetryY] R90 [$master getSymmetryR90]] {
  if { !$flag } continue
  set axis
}]
# A mirrored lower copy needs the LEF's leave: MX flips the cell about the X axis.
if { $lower_orientation in {MX R180} && "X" ni $symmetry } {
  lappend failures "$view_lef does not allow the lower copy's $lower_orientation (no SYMMETRY X)"
}

# RESULT
set record [open $work/stack.txt w]
foreach channel [list stdout $record] {
  puts $channel "LEF stack read-back of $view_lef"
  puts $channel [format "two copies of %s, %s by %s um, in a column of %s by %s um: lower copy %s at (0 0), upper copy R0 at (0 %s)" \
    $cell {*}[microns [list $width $height $width $top]] $lower_orientation [microns $height]]
  puts $channel "symmetry in the LEF: [expr { [llength $symmetry] ? $symmetry : "none" }]"
  puts $channel "signal pins: [expr { $pins / 2 }] per copy"
  foreach copy {lower upper} {
    puts $channel "$copy copy, pins by outer edge: [dict get $edge_counts $copy]"
  }
  foreach failure $failures {
    puts $channel "FAIL: $failure"
  }
  if { [llength $failures] } {
    puts $channel "stack read-back: FAIL, [llength $failures] faults, $facing pins face the other copy"
  } else {
    puts $channel "stack read-back: PASS"
  }
}
close $record
if { [llength $failures] } {
  exit 1
}
