# CAPTURE FLOPS AT THE MACRO PINS
# A register that takes a macro's output straight on its D pin goes beside that pin, on the
# channel side, before legalization. Global placement pulled the history capture flops to the
# far side of their macro, toward the decision logic, and the read data then ran round the
# macro (0.26 pF behind a drive-1 buffer, 0.45 ns short at 8 ns).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr { ($::env(MACRO_HALO) + 2.0) * $dbu }]
set moved 0

foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set box [$macro getBBox]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if { $net eq "NULL" || ![$pin isOutputSignal] } {
      continue
    }
    set pin_box [$pin getBBox]
    set x [$pin_box xCenter]
    if { [$pin_box yCenter] > [$box yCenter] } {
      set y [expr { [$box yMax] + $gap }]
    } else {
      set y [expr { [$box yMin] - $gap }]
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if { [[$load getMTerm] getName] ne "D" || [$inst findITerm CLK] eq "NULL" || [$inst isFixed] } {
        continue
      }
      set height [[$inst getMaster] getHeight]
      $inst setLocation [expr { int($x) }] [expr { int($y < [$box yMin] ? $y - $height : $y) }]
      incr moved
    }
  }
}
puts "capture_places: $moved capture flops moved beside their macro pins"
