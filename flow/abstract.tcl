read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ABSTRACT
set abstract_lef $::env(OBJECTS_DIR)/$::env(DESIGN_NAME)_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract_lef

# ANTENNA DATA OF THE KIT'S CELLS
# The chip checks its wires into the block against the areas written here, so a cell pin without
# antenna data, another oxide model or an unknown layer stops the view instead of being counted as zero.
set cell_lefs [list $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
if { [info exists ::env(ANTENNA_LEFS)] } {
  set cell_lefs $::env(ANTENNA_LEFS)
}
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  dict set layers [$layer getName] [$layer getType]
}

set gate_area {}
set diff_area {}
foreach lef $cell_lefs {
  set input [open $lef]
  set macro ""
  set pin ""
  while { [gets $input line] >= 0 } {
    set words [regexp -inline -all {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set macro [lindex $words 1]
      }
      PIN {
        set pin [lindex $words 1]
        set model OXIDE1
      }
      ANTENNAMODEL {
        set model [lindex $words 1]
      }
      ANTENNAGATEAREA - ANTENNADIFFAREA {
        set area [lindex $words 1]
        set layer [lindex $words 3]
        if { $pin eq "" || ![string is double -strict $area] } {
          error "$lef: cannot read '[string trim $line]' in $macro"
        }
        if { [lindex $words 2] eq "LAYER" && ![dict exists $layers $layer] } {
          error "$lef: $macro/$pin names layer $layer, which the technology does not have"
        }
        if { [lindex $words 0] eq "ANTENNAGATEAREA" } {
          if { $model ne "OXIDE1" } {
            error "$lef: $macro/$pin has gate area under $model; the kit's cells use OXIDE1 only"
          }
          # A gate listed on several layers is one gate.
          set known [expr { [dict exists $gate_area $macro/$pin] ? [dict get $gate_area $macro/$pin] : 0 }]
          dict set gate_area $macro/$pin [expr { max($known, $area) }]
        } else {
          set known [expr { [dict exists $diff_area $macro/$pin] ? [dict get $diff_area $macro/$pin] : 0 }]
          dict set diff_area $macro/$pin [expr { max($known, $area) }]
        }
      }
      END {
        if { [lindex $words 1] eq $pin } {
          set pin ""
        }
      }
    }
  }
  close $input
}

# AREAS AT EACH PORT
# Gate area counts every cell input on the port's net inside the block. An input's diodes are left
# out on purpose: the single-layer model cannot say whether a diode is joined below the chip's
# layer, so the chip sees the bare gate.
set antenna {}
set report_file $::env(REPORTS_DIR)/7_pin_antenna.rpt
if { [info exists ::env(PIN_ANTENNA_REPORT)] } {
  set report_file $::env(PIN_ANTENNA_REPORT)
}
set report [open $report_file w]
puts $report [format "%-16s %-6s %-6s %5s %9s %9s  %s" pin dir layer cells gate diff "metal per layer (um2)"]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  set name [$bterm getName]
  set direction [$bterm getIoType]
  set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]

  set gate 0.0
  set diff 0.0
  set cells {}
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set key [[$mterm getMaster] getName]/[$mterm getName]
    set type [$mterm getIoType]
    if { $type eq "INPUT" && [dict exists $gate_area $key] } {
      set gate [expr { $gate + [dict get $gate_area $key] }]
      lappend cells $key
    } elseif { $type eq "INPUT" && [dict exists $diff_area $key] && $direction eq "INPUT" } {
      lappend cells $key
    } elseif { $type eq "OUTPUT" && [dict exists $diff_area $key] } {
      set diff [expr { $diff + [dict get $diff_area $key] }]
      lappend cells $key
    } else {
      error "$name reaches $key ([[$iterm getInst] getName]), which has no antenna data in $cell_lefs"
    }
  }
  if { $direction eq "OUTPUT" && $diff == 0 } {
    error "output $name has no driver with a diffusion area"
  }

  # Wires of the port's net, with each via's metal and cut shapes.
  set metal {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set wire [$net getWire]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box getDX] [$box getDY]]
    }
  }
  if { $wire ne "NULL" } {
    $itr begin $wire
    while { [$itr next $shape] } {
      if { ![$shape isVia] } {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape getDX] [$shape getDY]]
        continue
      }
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box getDX] [$box getDY]]
      }
    }
  }
  foreach box $boxes {
    lassign $box layer width height
    set known [expr { [dict exists $metal $layer] ? [dict get $metal $layer] : 0 }]
    dict set metal $layer [expr { $known + double($width) * $height / ($micron * $micron) }]
  }

  dict set antenna $name [list $direction $pin_layer $gate $diff $metal]
  puts $report [format "%-16s %-6s %-6s %5d %9.4f %9.4f  %s" $name [string tolower $direction] $pin_layer \
    [llength $cells] $gate $diff [join [lmap {layer area} $metal { format "%s %.3f" $layer $area }] ", "]]
}
close $report

# LEF VIEW
# The abstract writer's own antenna lines are dropped, and each signal pin gets the lines above after
# its USE line, ordered as the kit's LEF orders them.
set tech [ord::get_db_tech]
set input [open $abstract_lef]
set output [open $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef w]
set pin ""
set written {}
while { [gets $input line] >= 0 } {
  set words [regexp -inline -all {[^\s;]+} $line]
  if { [lindex $words 0] eq "PIN" } {
    set pin [lindex $words 1]
  } elseif { [lindex $words 0] eq "END" && [lindex $words 1] eq $pin } {
    set pin ""
  }
  if { $pin ne "" && [string match ANTENNA* [lindex $words 0]] } {
    continue
  }
  puts $output $line
  # A design file that lets the chip mirror the cell (LEF_SYMMETRY, such as X) says so after its class.
  if { [lrange $words 0 1] eq {CLASS BLOCK} && [info exists ::env(LEF_SYMMETRY)] && $::env(LEF_SYMMETRY) ne "" } {
    puts $output "  SYMMETRY $::env(LEF_SYMMETRY) ;"
  }
  if { $pin eq "" || [lindex $words 0] ne "USE" || ![dict exists $antenna $pin] } {
    continue
  }
  lassign [dict get $antenna $pin] direction pin_layer gate diff metal
  set order [lsort -integer -index 1 [lmap layer [dict keys $metal] { list $layer [[$tech findLayer $layer] getNumber] }]]
  foreach kind {ROUTING CUT} keyword {ANTENNAPARTIALMETALAREA ANTENNAPARTIALCUTAREA} {
    foreach layer [lmap entry $order { lindex $entry 0 }] {
      if { [[$tech findLayer $layer] getType] eq $kind } {
        puts $output [format "    %s %.4f LAYER %s ;" $keyword [dict get $metal $layer] $layer]
      }
    }
  }
  if { $diff > 0 } {
    puts $output [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $pin_layer]
  }
  if { $gate > 0 } {
    puts $output "    ANTENNAMODEL OXIDE1 ;"
    puts $output [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $pin_layer]
  }
  dict set written $pin 1
}
close $input
close $output

set missing [lmap pin [dict keys $antenna] { expr { [dict exists $written $pin] ? [continue] : $pin } }]
if { [llength $missing] > 0 } {
  error "the abstract has no signal pin for [join $missing {, }]"
}
puts "pin antenna data: [dict size $written] signal pins, report $report_file"
