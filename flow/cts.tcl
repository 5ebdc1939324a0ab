source [file join [file dirname [info script]] find_macro.tcl]

# Hooks are sourced inside a procedure, so what the procedures below share is global.
set ::clock_block [ord::get_db_block]
set ::clock_dbu [$::clock_block getDbUnitsPerMicron]
# Trunk nets reach no register, so global routing puts them on Metal4 and Metal5 (see
# fastroute.tcl), where one sg13g2_buf_16 carries 700 um.
set ::trunk_pitch 700.0
set ::trunk_cell sg13g2_buf_16
set halo $::env(MACRO_HALO)

# Centres an instance on a point in microns. The legalizer moves it by a few sites later.
proc place_centred { inst x y } {
  set master [$inst getMaster]
  $inst setLocation [expr { round($x * $::clock_dbu - [$master getWidth] / 2.0) }] \
    [expr { round($y * $::clock_dbu - [$master getHeight] / 2.0) }]
  $inst setPlacementStatus PLACED
}

# Drives a new net of the given name from the given one through a buffer at a point. The
# buffer takes the name with _driver, since a netlist can't give a cell and a net one name.
proc clock_buffer { name master net x y } {
  set inst [odb::dbInst_create $::clock_block [[ord::get_db] findMaster $master] ${name}_driver]
  place_centred $inst $x $y
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $::clock_block $name]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Repeats a net along a path of waypoints, one repeater every trunk pitch and the last one at
# the end, and returns the net of the last repeater.
# The last repeater may be of another cell.
proc repeat_along { name net points { cell "" } } {
  if { $cell eq "" } {
    set cell $::trunk_cell
  }
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr { $length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) }]
  }
  set count [expr { max(1, int(ceil($length / $::trunk_pitch))) }]
  for { set index 1 } { $index <= $count } { incr index } {
    set left [expr { $length * $index / $count }]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      lassign $from x0 y0
      lassign $to x1 y1
      set step [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
      if { $left <= $step || $to eq [lindex $points end] } {
        set share [expr { $step > 0 ? min(1.0, $left / $step) : 0.0 }]
        set x [expr { $x0 + ($x1 - $x0) * $share }]
        set y [expr { $y0 + ($y1 - $y0) * $share }]
        break
      }
      set left [expr { $left - $step }]
    }
    set net [clock_buffer ${name}_$index [expr { $index == $count ? $cell : $::trunk_cell }] $net $x $y]
  }
  return $net
}

proc move_loads { iterms net } {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc clock_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc location { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { [$box xCenter] / double($::clock_dbu) }] [expr { [$box yCenter] / double($::clock_dbu) }]]
}

proc median { values } {
  set values [lsort -real $values]
  return [lindex $values [expr { [llength $values] / 2 }]]
}

# Middle of a group of registers, where its trunk ends.
proc middle { iterms } {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [median $xs] [median $ys]]
}

proc gate_output { name } {
  set inst [$::clock_block findInst $name]
  if { $inst eq "NULL" } {
    error "cts: no clock gate $name"
  }
  return [[$inst findITerm GCLK] getNet]
}

proc split_macros { iterms } {
  set registers {}
  set macros {}
  foreach iterm $iterms {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend macros $iterm
    } else {
      lappend registers $iterm
    }
  }
  return [list $registers $macros]
}

proc macro_pins { pins names } {
  set found {}
  foreach iterm $pins {
    foreach name $names {
      if { [string match "*.${name}.*" [[$iterm getInst] getName]] } {
        lappend found $iterm
      }
    }
  }
  return $found
}

# FLOORPLAN
set core [$::clock_block getCoreArea]
set core_right [expr { [$core xMax] / double($::clock_dbu) }]
set core_top [expr { [$core yMax] / double($::clock_dbu) }]
set row [expr { [[[lindex [$::clock_block getRows] 0] getSite] getHeight] / double($::clock_dbu) }]

set port [$::clock_block findBTerm core_clk]
set root_x [expr { [[$port getBBox] xCenter] / double($::clock_dbu) }]
set root_y [expr { $core_top - 2 * $row }]

set bank0 [macro_box [find_macro u_replay u_bank0]]
set bank2 [macro_box [find_macro u_replay u_bank2]]
set hist0 [macro_box [find_macro u_match u_hist0]]
set hist1 [macro_box [find_macro u_match u_hist1]]
set desc [macro_box [find_macro u_replay u_desc]]

# The replay channel opens to the west only. The band between the top bank row and the
# compressor macros carries the replay trunks from below the root to the west mouth.
set channel_y [expr { ([lindex $bank0 3] + [lindex $bank2 1]) / 2.0 }]
set mouth_x [expr { [lindex $bank2 0] - $halo }]
set band_y [expr { ([lindex $bank2 3] + [lindex $hist1 1]) / 2.0 }]
set compressor_channel_y [expr { ([lindex $hist1 3] + [lindex $hist0 1]) / 2.0 }]

# PORTRAIT OUTLINE
# The derivative P125 (CLOCK_FLOORPLAN portrait) stands the banks in one column on the east edge,
# banks 0 and 1 around the south channel and banks 2 and 3 around the north one, both open to the
# west. A trunk that reaches below the column's top turns west above it and runs down its west
# face, because repeaters cannot stand on the macros. The root moves east of the compressor block
# by three gate pitches, so that the root gates beside it stand on rows.
set portrait [expr { [info exists ::env(CLOCK_FLOORPLAN)] && $::env(CLOCK_FLOORPLAN) eq "portrait" }]
set ::portrait_tree $portrait
if { $portrait } {
  set bank1 [macro_box [find_macro u_replay u_bank1]]
  set bank3 [macro_box [find_macro u_replay u_bank3]]
  set mouth_x [expr { [lindex $bank0 0] - $halo }]
  set ::column_west [expr { $mouth_x - 2 * $halo }]
  set ::column_turn_y [expr { [lindex $bank3 3] + 2 * $halo }]
  set ::replay_channels [list \
    south [list [lindex $bank0 3] [lindex $bank1 1]] \
    north [list [lindex $bank2 3] [lindex $bank3 1]]]
  set root_x [expr { max($root_x, [lindex $hist0 2] + $halo + 36.0) }]
  set ::trunk_pitch $::env(CLOCK_TRUNK_PITCH)
}

# Channel of the portrait outline that holds a point, or none. A point on the column, such as a gate
# moved to the middle of its registers before legalization, counts to the nearer channel.
proc portrait_channel { x y } {
  upvar mouth_x mouth_x halo halo
  if { $x <= $mouth_x - $halo || $y >= $::column_turn_y - 2 * $halo } {
    return ""
  }
  set nearest ""
  set distance Inf
  foreach {name span} $::replay_channels {
    lassign $span bottom top
    set away [expr { $y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0.0) }]
    if { $away < $distance } {
      set nearest $name
      set distance $away
    }
  }
  return $nearest
}

# Trunks and trees of one root gate's registers in the portrait outline: those in each replay
# channel take a trunk down the column's west face into the channel, those north of the column one
# straight down from the root, and the rest one that turns west above the column.
proc portrait_group { name root start registers trunks } {
  upvar root_x root_x mouth_x mouth_x halo halo
  set parts [dict create $name {}]
  foreach iterm $registers {
    lassign [location $iterm] x y
    set channel [portrait_channel $x $y]
    if { $channel ne "" } {
      dict lappend parts ${name}_channel_$channel $iterm
    } elseif { $y >= $::column_turn_y } {
      dict lappend parts ${name}_north $iterm
    } else {
      dict lappend parts $name $iterm
    }
  }
  # A part smaller than a tile joins the registers west of the column, rather than take a trunk.
  dict for {part sinks} $parts {
    if { $part ne $name && [llength $sinks] < $::tile_sinks } {
      dict lappend parts $name {*}$sinks
      dict unset parts $part
    }
  }
  # While the root can drive more trunks (trunks, within the fanout limit), the widest part over half
  # a millimetre is halved, and each half takes a trunk of its own from the root in place of the
  # upper nodes of its tree.
  set pieces [dict map {part sinks} $parts { sink_points $sinks }]
  set count 0
  while { [dict size $pieces] < $trunks } {
    set widest ""
    set widest_span 500.0
    dict for {part points} $pieces {
      if { ![string match *_channel_* $part] && [llength $points] > 2 * $::tile_sinks
           && [box_span $points] > $widest_span } {
        set widest $part
        set widest_span [box_span $points]
      }
    }
    if { $widest eq "" } {
      break
    }
    lassign [halve [dict get $pieces $widest]] first second
    dict set pieces $widest $first
    dict set pieces ${name}_p[incr count] $second
  }
  dict for {part points} $pieces {
    if { [string match *_channel_* $part] } {
      set channel [lindex [split $part _] end]
      set span [dict get $::replay_channels $channel]
      set channel_y [expr { ([lindex $span 0] + [lindex $span 1]) / 2.0 }]
      set entry [list [expr { $mouth_x + 2 * $halo }] $channel_y]
      set path [list $start [list $root_x $::column_turn_y] [list $mouth_x $::column_turn_y] [list $mouth_x $channel_y] $entry]
    } else {
      lassign [point_middle $points] tap_x tap_y
      if { $tap_y >= $::column_turn_y } {
        set path [list $start [list $root_x $tap_y] [list $tap_x $tap_y]]
      } else {
        set path [concat [list $start] [portrait_path [list $root_x [lindex $start 1]] [list $tap_x $tap_y]]]
        if { [lindex $path end 0] != $tap_x } {
          lappend path [list $tap_x $tap_y]
        }
      }
    }
    set tap [repeat_along clock_trunk_$part $root $path]
    distribute clock_tile_$part $tap [lindex $path end] $points 0
    puts "cts: [llength $points] sinks of $name on trunk $part"
  }
}


# Waypoints from a point to another that keep west of the column below its top.
proc portrait_path { from to } {
  lassign $from x0 y0
  lassign $to x1 y1
  if { $y1 >= $::column_turn_y || $x0 <= $::column_west } {
    return [list $from [list $x0 $y1]]
  }
  set x [expr { min($x1, $::column_west) }]
  return [list $from [list $x0 $::column_turn_y] [list $x $::column_turn_y] [list $x $y1]]
}

# GATES ACROSS THE REPLAY CHANNELS
# In the portrait outline a gate of synthesis whose registers stand in both replay channels, or in a
# channel and west of the column, would clock them across the column or along a channel, 0.7 to
# 0.85 mm apart: in the first trees such gates' tiles came 0.1 to 0.45 ns after every other group and
# set the target. Such a gate is copied, with the same clock, enable and test enable, for each area
# beyond the one that holds most of its registers, and each copy clocks its own area's registers.
set cloned_gates 0
if { $portrait } {
  foreach inst [$::clock_block getInsts] {
    set gated [$inst findITerm GCLK]
    if { $gated eq "NULL" || [string match u_gate_*.u_cell [$inst getName]] || [$gated getNet] eq "NULL" } {
      continue
    }
    set areas [dict create]
    foreach iterm [clock_loads [$gated getNet]] {
      lassign [location $iterm] x y
      set channel [portrait_channel $x $y]
      dict lappend areas [expr { $channel eq "" ? "west" : $channel }] $iterm
    }
    if { [dict size $areas] < 2 } {
      continue
    }
    set kept [lindex [lsort -integer -decreasing -stride 2 -index 1 \
      [concat {*}[dict map {area loads} $areas { llength $loads }]]] 0]
    dict for {area loads} $areas {
      if { $area eq $kept } {
        continue
      }
      set copy [odb::dbInst_create $::clock_block [$inst getMaster] [$inst getName]_$area]
      foreach pin {CLK GATE SCE} {
        set net [[$inst findITerm $pin] getNet]
        if { $net ne "NULL" } {
          [$copy findITerm $pin] connect $net
        }
      }
      set output [odb::dbNet_create $::clock_block [[$gated getNet] getName]_$area]
      $output setSigType CLOCK
      [$copy findITerm GCLK] connect $output
      move_loads $loads $output
      incr cloned_gates
    }
  }
  puts "cts: $cloned_gates copies of gates whose registers stand in more than one area of the replay column"
}

# GATES AT THEIR REGISTERS
# The placer leaves some gates of synthesis far from their registers (one 400 um away), and a
# gate's drive-1 output then cost up to 0.5 ns. Each gate below the root gates moves to the
# middle of its loads before the trees are built; legalization follows the trees.
#
# Each gate's loads are cut into clusters of at most the fanout limit and gate_span_um along the
# longer side of their box, and then along the other side (GATES BELOW THE ROOT GATES). A gate
# whose registers lie apart, as on both sides of a macro, has more than one cluster and gets a
# driver of its own. It is marked here, so that the tile trees can take it one level earlier.
# Without the second cut a cluster of six registers in the portrait outline spanned 134 by 397 um,
# and its buffer gave those registers the worst clock slew of the layout (132 ps at typical against
# the derivative's 120 ps).
set gate_fanout 8
set gate_buffer_cell sg13g2_buf_4
set gate_driver_cell sg13g2_buf_8
set gate_span_um 150.0

proc load_clusters { loads size span } {
  set points {}
  foreach iterm $loads {
    lappend points [list $iterm {*}[location $iterm]]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set wide [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $wide ? 1 : 2 }]
  set clusters {}
  set cluster {}
  foreach point [lsort -real -index $axis $points] {
    if { [llength $cluster] == $size
         || ([llength $cluster] > 0 && [lindex $point $axis] - [lindex $cluster 0 $axis] > $span) } {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $point
  }
  lappend clusters $cluster
  set across [expr { 3 - $axis }]
  set cut {}
  foreach cluster $clusters {
    set values [lmap point $cluster { lindex $point $across }]
    if { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] <= $span } {
      lappend cut $cluster
      continue
    }
    set part {}
    foreach point [lsort -real -index $across $cluster] {
      if { [llength $part] > 0 && [lindex $point $across] - [lindex $part 0 $across] > $span } {
        lappend cut $part
        set part {}
      }
      lappend part $point
    }
    lappend cut $part
  }
  return $cut
}

set moved 0
set ::spread_gates [dict create]
foreach inst [$::clock_block getInsts] {
  set gated [$inst findITerm GCLK]
  if { $gated eq "NULL" || [string match u_gate_*.u_cell [$inst getName]] } {
    continue
  }
  set net [$gated getNet]
  if { $net eq "NULL" } {
    continue
  }
  set loads [clock_loads $net]
  if { [llength $loads] > 0 } {
    place_centred $inst {*}[middle $loads]
    incr moved
    if { [llength $loads] <= $gate_fanout * $gate_fanout
         && [llength [load_clusters $loads $gate_fanout $gate_span_um]] > 1 } {
      dict set ::spread_gates [$inst getName] 1
    }
  }
}
puts "cts: $moved gates moved to the middle of their registers, [dict size $::spread_gates] with registers apart"

# SINKS
set gate_cmp u_gate_cmp.u_cell
set gate_rep u_gate_rep.u_cell
set gate_ack u_gate_ack.u_cell
lassign [split_macros [clock_loads [gate_output $gate_cmp]]] compressor_registers compressor_macro_pins
lassign [split_macros [clock_loads [gate_output $gate_rep]]] replay_registers replay_macro_pins
set root_net [$port getNet]
set local_gates {}
set ungated_registers {}
set spare_flops {}
foreach iterm [clock_loads $root_net] {
  set inst [$iterm getInst]
  if { [$inst getName] in [list $gate_cmp $gate_rep $gate_ack] } {
    continue
  } elseif { [$inst findITerm GCLK] ne "NULL" } {
    lappend local_gates $iterm
  } elseif { [string match spare_* [$inst getName]] } {
    lappend spare_flops $iterm
  } else {
    lappend ungated_registers $iterm
  }
}

# ROOT
# One buffer below the port drives the two root gates beside it, the ungated tree, the local
# gates and the trunk to the ack gate.
set root [clock_buffer clock_root sg13g2_buf_16 $root_net $root_x $root_y]

set gate_pitch 12.0
foreach {name offset} [list $gate_cmp -1 $gate_rep 1] {
  set inst [$::clock_block findInst $name]
  place_centred $inst [expr { $root_x + $offset * $gate_pitch }] $root_y
  move_loads [list [$inst findITerm CLK]] $root
}

# The gate cell has the smallest drive of the library, so each root gate drives one strong buffer.
set compressor_start [list [expr { $root_x - 2 * $gate_pitch }] $root_y]
set replay_start [list [expr { $root_x + 2 * $gate_pitch }] $root_y]
set compressor_root [clock_buffer clock_compressor sg13g2_buf_16 [gate_output $gate_cmp] {*}$compressor_start]
set replay_root [clock_buffer clock_replay sg13g2_buf_16 [gate_output $gate_rep] {*}$replay_start]

# In the portrait outline each root gate drives a second strong buffer for the trunks of its register
# trees, which take up to eight trunks by area, beside the macro and channel trunks on the first.
if { $portrait } {
  set compressor_trees [clock_buffer clock_compressor_trees sg13g2_buf_16 [gate_output $gate_cmp] \
    [expr { [lindex $compressor_start 0] - $gate_pitch }] [lindex $compressor_start 1]]
  set replay_trees [clock_buffer clock_replay_trees sg13g2_buf_16 [gate_output $gate_rep] \
    [expr { [lindex $replay_start 0] + $gate_pitch }] [lindex $replay_start 1]]
}

# UNGATED TREE
# Reset synchronizers, wake logic, timer and crossing. The gates of the epoch and ring counters
# hang on a net of their own, so that their trees can take a delay of their own later.
set ungated [clock_buffer clock_ungated $::trunk_cell $root $root_x [expr { $root_y - $row }]]
move_loads $ungated_registers $ungated
set gates [clock_buffer clock_gates $::trunk_cell $root $root_x [expr { $root_y - 2 * $row }]]
move_loads $local_gates $gates
set tree_nets [list $ungated $gates]

# GROUP TREES
# A trunk that ends at one tap leaves the tree builder to span its whole group, up to 1.4 mm
# with cells at most 151 um apart: 11 to 22 levels and 1.5 to 2.8 ns at slow. The compressor,
# channel and manager groups therefore get trees of their own. Their sinks (the clock pins of
# the gates of synthesis and of the registers on no such gate) are halved at the median along
# the longer side of their box until each part holds at most tile_sinks sinks within tile_span.
# Each node of trunk cells drives up to four parts, the halves halved once more, and stands at
# the median of its sinks. A part that is small enough is a tile: its tap drives one leaf
# buffer for each cluster of up to eight sinks. Registers on no gate get two more cells behind
# their leaf, of about the delay of a gate and the buffer behind it, so that the groups are
# built alike rather than padded to each other.
#
# Cells shrink toward the registers: nodes are trunk cells, taps sg13g2_buf_8, and leaves and
# the buffers behind the gates sg13g2_buf_4, each of which drives at most eight pins within
# 150 um. With sg13g2_buf_16 taps and sg13g2_buf_8 below them the clock network took 15.9 mW
# over the workload window, with these 12.3 mW (typical corner, estimate).
set ::tile_sinks 32
set ::tile_span 150.0
set ::leaf_size 8
set ::leaf_cell sg13g2_buf_4
set ::tap_cell sg13g2_buf_8
set ::match_cell sg13g2_buf_1
set ::local_cell sg13g2_buf_4
set ::tile_nets {}
set ::node_nets {}
set ::planned_loads {}
set ::clock_fanout 8

proc sink_points { iterms } {
  return [lmap iterm $iterms { list $iterm {*}[location $iterm] }]
}

proc box_span { points } {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  return [expr { max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]
}

proc point_middle { points } {
  return [list [median [lmap point $points { lindex $point 1 }]] [median [lmap point $points { lindex $point 2 }]]]
}

# Halves points at the median along the longer side of their box.
proc halve { points } {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set points [lsort -real -index $axis $points]
  set cut [expr { [llength $points] / 2 }]
  return [list [lrange $points 0 [expr { $cut - 1 }]] [lrange $points $cut end]]
}

proc small_enough { points size span } {
  return [expr { [llength $points] <= $size && [box_span $points] <= $span }]
}

# Cuts points into parts of at most size points within span.
proc cut_points { points size span } {
  if { [llength $points] == 0 } {
    return {}
  }
  if { [small_enough $points $size $span] } {
    return [list $points]
  }
  set parts {}
  foreach half [halve $points] {
    lappend parts {*}[cut_points $half $size $span]
  }
  return $parts
}

proc build_tile { name net from points } {
  lassign $from x0 y0
  lassign [point_middle $points] x1 y1
  set tap [repeat_along $name $net [list $from [list $x1 $y0] [list $x1 $y1]] $::tap_cell]
  set gated {}
  set spread {}
  set plain {}
  foreach point $points {
    set inst [[lindex $point 0] getInst]
    if { [dict exists $::spread_gates [$inst getName]] } {
      lappend spread $point
    } elseif { [$inst findITerm GCLK] ne "NULL" } {
      lappend gated $point
    } else {
      lappend plain $point
    }
  }
  # Gates with registers apart go on the tap, one level ahead of the other gates, which makes up
  # for their driver, if the tap can drive them beside its leaves.
  set leaves [expr { [llength [cut_points $gated $::leaf_size $::tile_span]]
                     + [llength [cut_points $plain $::leaf_size $::tile_span]] }]
  if { $leaves + [llength $spread] <= $::leaf_size } {
    move_loads [lmap point $spread { lindex $point 0 }] $tap
  } else {
    set gated [concat $gated $spread]
  }
  set index 0
  foreach cluster [cut_points $gated $::leaf_size $::tile_span] {
    set leaf [clock_buffer ${name}_leaf$index $::leaf_cell $tap {*}[point_middle $cluster]]
    move_loads [lmap point $cluster { lindex $point 0 }] $leaf
    incr index
  }
  foreach cluster [cut_points $plain $::leaf_size $::tile_span] {
    lassign [point_middle $cluster] x y
    set leaf [clock_buffer ${name}_leaf$index $::leaf_cell $tap $x $y]
    set match [clock_buffer ${name}_match$index $::match_cell $leaf $x $y]
    set local [clock_buffer ${name}_local$index $::local_cell $match $x $y]
    move_loads [lmap point $cluster { lindex $point 0 }] $local
    incr index
  }
  lappend ::tile_nets $tap
}

# Loads on a net of the tree, counted from the database once and then as parts are given to it.
proc planned_loads { net } {
  set name [$net getName]
  if { ![dict exists $::planned_loads $name] } {
    dict set ::planned_loads $name [llength [lmap iterm [$net getITerms] {
      expr { [$iterm isInputSignal] ? 1 : [continue] } }]]
  }
  return [dict get $::planned_loads $name]
}

# Carries net from a point to every tile of the given sinks.
# With own_node 0 the given point is the first node, as at the end of a trunk that already stands
# at the sinks' middle. Each part hangs on the nearest of the node, the incoming point and the
# points above it (anchors, pairs of net and point). Through a node at the median, which can lie
# far to one side, a part's clock would otherwise go out and come back. In the portrait outline a
# part hangs only on its node or the incoming net: there the points above it drew more branches
# through the manager's region than global routing could carry.
proc distribute { name net from points { own_node 1 } { anchors {} } } {
  if { [small_enough $points $::tile_sinks $::tile_span] } {
    build_tile $name $net $from $points
    return
  }
  lassign $from x0 y0
  set parts {}
  foreach half [halve $points] {
    if { [small_enough $half $::tile_sinks $::tile_span] } {
      lappend parts $half
    } else {
      lappend parts {*}[halve $half]
    }
  }
  set node [expr { $own_node ? [point_middle $points] : $from }]
  set candidates [list [list [expr { $own_node ? "node" : $net }] $node]]
  if { $own_node } {
    lappend candidates [list $net $from]
    if { !$::portrait_tree } {
      lappend candidates {*}$anchors
    }
  }
  # A net above takes a part only within the fanout limit. A trunk's tap, seen here first, also
  # counts the node's first repeater, which the caller counted for every other net.
  set reserved [expr { $own_node && ![dict exists $::planned_loads [$net getName]] }]
  if { $reserved } {
    planned_loads $net
    dict incr ::planned_loads [$net getName]
  }
  set picks {}
  foreach part $parts {
    lassign [point_middle $part] x y
    set pick 0
    set nearest Inf
    foreach candidate $candidates index [lsearch -all $candidates *] {
      lassign $candidate candidate_net point
      if { $candidate_net ne "node" && [planned_loads $candidate_net] >= $::clock_fanout } {
        continue
      }
      set distance [expr { abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) }]
      if { $distance < $nearest } {
        set pick $index
        set nearest $distance
      }
    }
    if { [lindex $candidates $pick 0] ne "node" } {
      dict incr ::planned_loads [[lindex $candidates $pick 0] getName]
    }
    lappend picks $pick
  }
  set node_net $net
  if { $own_node && 0 in $picks } {
    set node_net [repeat_along $name $net [list $from [list [lindex $node 0] $y0] $node]]
    dict set ::planned_loads [$node_net getName] [llength [lsearch -all $picks 0]]
  } elseif { $reserved } {
    dict incr ::planned_loads [$net getName] -1
  }
  lset candidates 0 [list $node_net $node]
  if { $own_node && 0 ni $picks } {
    set candidates [lrange $candidates 1 end]
    set picks [lmap pick $picks { expr { $pick - 1 } }]
  }
  set index 0
  foreach part $parts pick $picks {
    lassign [lindex $candidates $pick] part_net part_from
    distribute ${name}_[string index abcd $index] $part_net $part_from $part 1 [lreplace $candidates $pick $pick]
    incr index
  }
  if { $node_net ne $net || !$own_node } {
    lappend ::node_nets $node_net
  }
}

# The tiles below each node, found through the buffers of the tree, for the shared padding after
# the tree. A node comes after the nodes below it.
proc tiles_below { net } {
  set tiles {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set output [[$iterm getInst] findITerm X]
      if { $output eq "NULL" || [$output getNet] eq "NULL" } {
        continue
      }
      set below [$output getNet]
      if { [dict exists $::tile_set [$below getName]] } {
        lappend tiles $below
      } else {
        lappend nets $below
      }
    }
  }
  return $tiles
}

# SPARE FLOPS
# The spare flops come on core_clk. Each joins the group of its region: the channel's if it
# lies in the channel, else that of the compressor or the manager, whichever has its middle
# nearer, so that a later change finds its clock at hand.
set compressor_middle [middle $compressor_registers]
set replay_middle [middle $replay_registers]
foreach iterm $spare_flops {
  lassign [location $iterm] x y
  if { $portrait ? [portrait_channel $x $y] ne ""
       : $x > $mouth_x - $halo && $y > [lindex $bank0 3] && $y < [lindex $bank2 1] } {
    lappend replay_registers $iterm
    continue
  }
  set to_compressor [expr { abs($x - [lindex $compressor_middle 0]) + abs($y - [lindex $compressor_middle 1]) }]
  set to_replay [expr { abs($x - [lindex $replay_middle 0]) + abs($y - [lindex $replay_middle 1]) }]
  if { $to_compressor < $to_replay } {
    lappend compressor_registers $iterm
  } else {
    lappend replay_registers $iterm
  }
}
puts "cts: [llength $spare_flops] spare flops join the trees of their regions"

# COMPRESSOR TRUNK
# Straight down the middle to the height of the compressor registers, then tapped.
lassign [middle $compressor_registers] tap_x tap_y
if { $portrait } {
  portrait_group compressor $compressor_trees $compressor_start $compressor_registers 8
} else {
  set tap [repeat_along clock_trunk_compressor $compressor_root \
    [list $compressor_start [list $root_x $tap_y]]]
  distribute clock_tile_compressor $tap [list $root_x $tap_y] [sink_points $compressor_registers]
}

# REPLAY TRUNKS
# The datapath registers in the channel take the trunk that enters at the west mouth. The
# manager and window registers north of the banks take a trunk of their own.
# The capture flops under the bank pins take their clock later than the other registers (the
# balance after the tree sets by how much), so they get tiles of their own on the channel trunk.
# A sink is a capture sink if it is a capture flop or a gate that clocks capture flops alone.
proc capture_sink { iterm } {
  set inst [$iterm getInst]
  set gated [$inst findITerm GCLK]
  if { $gated eq "NULL" } {
    return [string match $::capture_pattern [$inst getName]]
  }
  set loads [clock_loads [$gated getNet]]
  foreach load $loads {
    if { ![string match $::capture_pattern [[$load getInst] getName]] } {
      return 0
    }
  }
  return [expr { [llength $loads] > 0 }]
}

set ::capture_pattern u_replay.u_bank_io.word_capture*

# Each channel of the portrait outline takes a trunk of its own down the column's west face, and
# the manager's trunk turns west above the column where its registers lie lower.
if { $portrait } {
  set channel_registers [dict create south {} north {}]
  set manager_registers {}
  foreach iterm $replay_registers {
    lassign [location $iterm] x y
    set channel [portrait_channel $x $y]
    if { $channel ne "" } {
      dict lappend channel_registers $channel $iterm
    } else {
      lappend manager_registers $iterm
    }
  }
  set channel_paths [dict create]
  foreach {channel span} $::replay_channels {
    set capture_registers {}
    set other_registers {}
    foreach iterm [dict get $channel_registers $channel] {
      if { [capture_sink $iterm] } {
        lappend capture_registers $iterm
      } else {
        lappend other_registers $iterm
      }
    }
    puts "cts: [llength $capture_registers] capture sinks under the bank pins of the $channel channel"
    set channel_y [expr { ([lindex $span 0] + [lindex $span 1]) / 2.0 }]
    set path [list $replay_start [list $root_x $::column_turn_y] [list $mouth_x $::column_turn_y] [list $mouth_x $channel_y]]
    dict set channel_paths $channel $path
    set channel_entry [list [expr { $mouth_x + 2 * $halo }] $channel_y]
    set tap [repeat_along clock_trunk_channel_$channel $replay_root [concat $path [list $channel_entry]]]
    distribute clock_tile_channel_$channel $tap $channel_entry [sink_points $other_registers]
    distribute clock_tile_capture_$channel $tap $channel_entry [sink_points $capture_registers]
  }

  portrait_group manager $replay_trees $replay_start $manager_registers 8
} else {
  set channel_registers {}
  set manager_registers {}
  foreach iterm $replay_registers {
    lassign [location $iterm] x y
    if { $x > $mouth_x - $halo && $y > [lindex $bank0 3] && $y < [lindex $bank2 1] } {
      lappend channel_registers $iterm
    } else {
      lappend manager_registers $iterm
    }
  }

  set capture_registers {}
  set other_registers {}
  foreach iterm $channel_registers {
    if { [capture_sink $iterm] } {
      lappend capture_registers $iterm
    } else {
      lappend other_registers $iterm
    }
  }
  set channel_registers $other_registers
  puts "cts: [llength $capture_registers] capture sinks under the bank pins"

  set channel_path [list $replay_start [list $root_x $band_y] [list $mouth_x $band_y] [list $mouth_x $channel_y]]
  set channel_entry [list [expr { $mouth_x + 2 * $halo }] $channel_y]
  set tap [repeat_along clock_trunk_channel $replay_root [concat $channel_path [list $channel_entry]]]
  distribute clock_tile_channel $tap $channel_entry [sink_points $channel_registers]
  distribute clock_tile_capture $tap $channel_entry [sink_points $capture_registers]

  lassign [middle $manager_registers] tap_x tap_y
  set tap [repeat_along clock_trunk_manager $replay_root \
    [list $replay_start [list $root_x $tap_y]]]
  distribute clock_tile_manager $tap [list $root_x $tap_y] [sink_points $manager_registers]
}
set ::tile_set [dict create {*}[concat {*}[lmap tile $::tile_nets { list [$tile getName] 1 }]]]
set ::tile_nodes [lmap net $::node_nets { list [$net getName] [tiles_below $net] }]
puts "cts: [llength $::tile_nets] tiles"

# MACRO CLOCKS
# Each macro takes its clock from a trunk of its own, ahead of the leaf level of the registers
# that drive its inputs, because those inputs need about 1.1 ns of hold at the slow corner.
# Macros that face each other across a channel share one trunk, which ends between their pins.
set compressor_path [list $compressor_start [list $root_x $compressor_channel_y]]
set descriptor_path [list $replay_start [list $root_x [expr { [lindex $desc 1] - $halo }]]]
if { $portrait } {
  set replay_macro_trunks [list \
    replay_south {u_bank0 u_bank1} $replay_macro_pins $replay_root [dict get $channel_paths south] \
    replay_north {u_bank2 u_bank3} $replay_macro_pins $replay_root [dict get $channel_paths north]]
} else {
  set replay_macro_trunks [list \
    replay_even {u_bank0 u_bank2} $replay_macro_pins $replay_root $channel_path \
    replay_odd {u_bank1 u_bank3} $replay_macro_pins $replay_root $channel_path]
}
set macro_clock_trunks [concat [list \
  compressor_head {u_head0 u_head1} $compressor_macro_pins $compressor_root $compressor_path \
  compressor_history {u_hist0 u_hist1} $compressor_macro_pins $compressor_root $compressor_path] \
  $replay_macro_trunks [list \
  descriptors {u_desc} $replay_macro_pins $replay_root $descriptor_path]]
set ::clock_macro_groups {}
foreach {name macros pins driver path} $macro_clock_trunks {
  lappend ::clock_macro_groups $name
  set pins [macro_pins $pins $macros]
  set pin_x [expr { [[[lindex $pins 0] getBBox] xCenter] / double($::clock_dbu) }]
  set end [list $pin_x [lindex $path end 1]]
  move_loads $pins [repeat_along clock_macro_$name $driver [concat $path [list $end]]]
}

# ACK GATE
# The ack input registers have a gate of their own, which stands at the middle of its
# registers. The placer puts them by their fanout: in the first layout with the group trees
# they stood 1,000 um west of the ack pins, where the gate then stood, and its tree was 11
# levels deep.
lassign [middle [clock_loads [gate_output $gate_ack]]] ack_x ack_y
set ack_clock [repeat_along clock_trunk_ack $root [list [list $root_x $root_y] [list $root_x $ack_y] [list $ack_x $ack_y]]]
set inst [$::clock_block findInst $gate_ack]
place_centred $inst $ack_x [expr { $ack_y - $row }]
move_loads [list [$inst findITerm CLK]] $ack_clock
lappend tree_nets [gate_output $gate_ack]

# LOCAL GATES AND RING CLOCK
# The balance after the tree pads each of these gates' trees on its own.
set ::local_gate_cells {}
foreach iterm $local_gates {
  lappend tree_nets [[[$iterm getInst] findITerm GCLK] getNet]
  lappend ::local_gate_cells [[$iterm getInst] getName]
}
lappend tree_nets [[$::clock_block findBTerm ring_clk] getNet]

# GATES BELOW THE ROOT GATES
# A gate of synthesis has a drive-1 output, so its registers would see slow edges over a long
# net. Each cluster of a gate's loads gets one buffer in its middle. A gate with more than one
# cluster drives one more buffer beside it, which carries the wire to the clusters: across such
# a gap a drive-1 output cost up to 0.6 ns, and one cluster buffer spanning it gave 146 ps of
# clock slew at typical (the limit is 150). A gate with more clusters than the fanout limit
# gets a tree instead.
set buffered_gates {}
foreach inst [$::clock_block getInsts] {
  set gated [$inst findITerm GCLK]
  if { $gated eq "NULL" || [$inst getName] in [list $gate_cmp $gate_rep $gate_ack] } {
    continue
  }
  set net [$gated getNet]
  if { $net eq "NULL" || $net in $tree_nets } {
    continue
  }
  set loads [clock_loads $net]
  if { [llength $loads] > $gate_fanout * $gate_fanout } {
    lappend tree_nets $net
  } else {
    lappend buffered_gates [list [$net getName] $loads]
  }
}

set gate_buffers 0
set gate_drivers 0
foreach gate $buffered_gates {
  lassign $gate name loads
  set clusters [load_clusters $loads $gate_fanout $gate_span_um]
  if { [llength $clusters] > 1 } {
    set gate_inst [[[$::clock_block findNet $name] getFirstOutput] getInst]
    insert_buffer -net $name -buffer_cell $gate_driver_cell -buffer_name gate_driver -net_name gate_driven
    set driver [[[[lindex $clusters 0 0 0] getNet] getFirstOutput] getInst]
    set box [$gate_inst getBBox]
    place_centred $driver [expr { [$box xCenter] / double($::clock_dbu) }] [expr { [$box yCenter] / double($::clock_dbu) }]
    incr gate_drivers
  }
  foreach cluster $clusters {
    set pins [lmap point $cluster { set iterm [lindex $point 0]; string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    insert_buffer -load_pins $pins -buffer_cell $gate_buffer_cell -buffer_name gate_buffer -net_name gated_clock
    set buffer [[[[lindex $cluster 0 0] getNet] getFirstOutput] getInst]
    place_centred $buffer [median [lmap point $cluster { lindex $point 1 }]] [median [lmap point $cluster { lindex $point 2 }]]
    incr gate_buffers
  }
}
puts "cts: [llength $buffered_gates] gates with $gate_buffers cluster buffers, $gate_drivers of them with a driver for clusters apart"

global_connect
detailed_placement

# The builder reads its arguments from CTS_ARGS after this hook, so the nets that it builds on
# are named there. Trunks, group trees and macro clocks are on no such net and stay as they are.
# The builder now serves only the small trees near the root, the acknowledgment gate and the
# ring clock, which the balance below pads to the target anyway, so it need not make a tree
# wait for a later one (-no_tree_balance). The layers are those of fastroute.tcl, so that its
# estimates price the upper levels as routed.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -no_tree_balance \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [lmap net $tree_nets { $net getName }]]
puts "cts: trees on [llength $tree_nets] nets behind the trunks"
