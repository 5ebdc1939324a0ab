set work $::env(READBACK_DIR)
set view_lef $::env(READBACK_LEF)
set failures {}

# KIT AND BLOCK LEFS
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_lef $view_lef

# TEST DIE
# The block is placed once, off the die's origin, so that each pin's place is checked after the shift.
set offset {200 150}
set file [open $work/readback_top.v w]
puts $file "module readback_top ();\nendmodule"
close $file
read_verilog $work/readback_top.v
link_design readback_top
initialize_floorplan -die_area {0 0 2912.64 1985.76} -core_area {10.08 11.34 2902.56 1974.42} -site CoreSite
place_inst -name u_block -cell $::env(DESIGN_NAME) -location $offset -status FIRM

set block [ord::get_db_block]
set inst [$block findInst u_block]
set master [$inst getMaster]
set micron [$block getDbUnitsPerMicron]
set width [expr { [$master getWidth] / double($micron) }]
set height [expr { [$master getHeight] / double($micron) }]
lassign [lmap value $offset { expr { round($value * $micron) } }] shift_x shift_y

if { [$master getType] ne "BLOCK" } {
  lappend failures "$::env(DESIGN_NAME) is of class [$master getType], not BLOCK"
}

# The layout's own size, from its DEF header.
set def [open $::env(READBACK_DEF)]
set header [read $def 20000]
close $def
if { ![regexp {UNITS DISTANCE MICRONS (\d+)} $header -> def_units]
     || ![regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $header -> die_x0 die_y0 die_x1 die_y1] } {
  error "$::env(READBACK_DEF) has no DIEAREA box"
}
set die_width [expr { ($die_x1 - $die_x0) / double($def_units) }]
set die_height [expr { ($die_y1 - $die_y0) / double($def_units) }]
if { abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001 } {
  lappend failures "$::env(DESIGN_NAME) is $width by $height um, the layout $die_width by $die_height"
}

# PORTS OF THE NETLIST
set netlist [open $::env(READBACK_NETLIST)]
set ports {}
while { [gets $netlist line] >= 0 } {
  if { [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name] } {
    if { $high eq "" } {
      dict set ports $name [string toupper $direction]
    } else {
      for { set bit [expr { min($high, $low) }] } { $bit <= max($high, $low) } { incr bit } {
        dict set ports "$name\[$bit\]" [string toupper $direction]
      }
    }
  } elseif { [regexp {^\s*(wire|sg13g2_|RM_)} $line] } {
    break
  }
}
close $netlist

# SIGNAL PINS
# North pins are on Metal2 and the side pins on Metal3, each touching its edge.
set edge_counts {west 0 east 0 north 0 south 0}
set edge_layers {west Metal3 east Metal3 north Metal2 south Metal2}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if { $type in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $ports $name] } {
    lappend failures "$name is in the LEF but not in the netlist"
    continue
  }
  if { [$mterm getIoType] ne [dict get $ports $name] } {
    lappend failures "$name is [$mterm getIoType] in the LEF, [dict get $ports $name] in the netlist"
  }
  set boxes [lmap mpin [$mterm getMPins] { $mpin getGeometry }]
  set boxes [concat {*}$boxes]
  if { [llength $boxes] == 0 } {
    lappend failures "$name has no shape"
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set x0 [expr { [$box xMin] / double($micron) }]
    set y0 [expr { [$box yMin] / double($micron) }]
    set x1 [expr { [$box xMax] / double($micron) }]
    set y1 [expr { [$box yMax] / double($micron) }]
    set edge [expr { $x0 == 0 ? "west" : $x1 == $width ? "east" : $y1 == $height ? "north" : $y0 == 0 ? "south" : "" }]
    if { $edge eq "" } {
      lappend failures "$name at ($x0 $y0 $x1 $y1) touches no edge"
      continue
    }
    dict incr edge_counts $edge
    if { $layer ne [dict get $edge_layers $edge] } {
      lappend failures "$name on the $edge edge is on $layer"
    }
  }

  # The placed instance must carry the pin at the master's place plus the offset.
  set placed [[$inst findITerm $name] getBBox]
  set expected_x [expr { [[lindex $boxes 0] xMin] + $shift_x }]
  set expected_y [expr { [[lindex $boxes 0] yMin] + $shift_y }]
  if { [llength $boxes] == 1 && ([$placed xMin] != $expected_x || [$placed yMin] != $expected_y) } {
    lappend failures "$name is placed at ([$placed xMin] [$placed yMin]), not ($expected_x $expected_y)"
  }
  dict unset ports $name
}
foreach name [dict keys $ports] {
  lappend failures "$name is in the netlist but has no pin in the LEF"
}

# SUPPLY PINS
set supply {VDD 0 VSS 0}
foreach {net use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if { $mterm eq "NULL" } {
    lappend failures "$net has no pin"
    continue
  }
  if { [$mterm getSigType] ne $use } {
    lappend failures "$net is USE [$mterm getSigType], not $use"
  }
  set stripes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] ne "TopMetal1" } {
        lappend failures "$net has a shape on [[$box getTechLayer] getName]"
      }
      incr stripes
    }
  }
  dict set supply $net $stripes
  if { $stripes == 0 } {
    lappend failures "$net has no shape"
  }
}

# OBSTRUCTIONS
set obstructed {}
foreach box [$master getObstructions] {
  dict set obstructed [[$box getTechLayer] getName] 1
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if { ![dict exists $obstructed $layer] } {
    lappend failures "no obstruction on $layer"
  }
}
# Every layer above TopMetal1 is the chip's.
set above_top 0
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] ne "ROUTING" } {
    continue
  }
  if { $above_top && [dict exists $obstructed [$layer getName]] } {
    lappend failures "an obstruction on [$layer getName], which is the chip's"
  }
  if { [$layer getName] eq "TopMetal1" } {
    set above_top 1
  }
}

write_def $work/readback_top.def

# RESULT
set record [open $work/readback.txt w]
foreach channel [list stdout $record] {
  puts $channel "LEF read-back of $view_lef"
  puts $channel [format "macro %s, class %s, %.2f by %.2f um, placed at %s" [$master getName] [$master getType] \
    $width $height $offset]
  puts $channel "signal pins by edge: $edge_counts"
  puts $channel "supply stripes on TopMetal1: [dict get $supply VDD] VDD, [dict get $supply VSS] VSS"
  puts $channel "obstructed layers: [lsort [dict keys $obstructed]]"
  foreach failure $failures {
    puts $channel "FAIL: $failure"
  }
  puts $channel [expr { [llength $failures] ? "lef read-back: FAIL, [llength $failures] faults" : "lef read-back: PASS" }]
}
close $record
if { [llength $failures] } {
  exit 1
}
