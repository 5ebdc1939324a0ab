source [file join [file dirname [info script]] .. find_macro.tcl]
source [file join [file dirname [info script]] .. macro_frame.tcl]

# REPLAY COLUMN, EAST, FLUSH WITH THE SOUTH-EAST CORNER
# Two facing pairs, each around a channel of its own: banks 0 and 1 at the south, banks 2 and 3
# above them, back to back with the south pair. A bank's pins face the channel: MX puts them on
# the north edge, R0 on the south edge. No macro turns by 90 degrees, so no signal crosses one
# north-south.
set replay_channel 160.0
set bank0 [find_macro u_replay u_bank0]
set bank1 [find_macro u_replay u_bank1]
set bank2 [find_macro u_replay u_bank2]
set bank3 [find_macro u_replay u_bank3]
lassign [master_size $bank0] bank_width bank_height
set bank_west [expr { $core_right - $bank_width }]
set bank0_y $core_bottom
set bank1_y [expr { $bank0_y + $bank_height + $replay_channel }]
set bank2_y [expr { $bank1_y + $bank_height + $row_gap }]
set bank3_y [expr { $bank2_y + $bank_height + $replay_channel }]

place_macro -macro_name [$bank0 getName] -location [list $bank_west $bank0_y] -orientation MX -exact
place_macro -macro_name [$bank1 getName] -location [list $bank_west $bank1_y] -orientation R0 -exact
place_macro -macro_name [$bank2 getName] -location [list $bank_west $bank2_y] -orientation MX -exact
place_macro -macro_name [$bank3 getName] -location [list $bank_west $bank3_y] -orientation R0 -exact

# COMPRESSOR BLOCK AND DESCRIPTORS, AS IN THE GRADE
source [file join [file dirname [info script]] .. macros_north.tcl]
set desc_west [expr { $core_right - $desc_width }]
set desc_south [expr { $core_top - $desc_height }]

foreach inst [list $bank0 $bank1 $bank2 $bank3 $head0 $head1 $hist0 $hist1 $desc] {
  $inst setPlacementStatus FIRM
}

# CHANNEL DENSITY
# Cells in the channels are held to half the area. The rest is kept for the wide buses along
# them and for the delay cells that SRAM input hold may still need.
set channel_density 50
create_blockage -region [list $bank_west [expr { $bank0_y + $bank_height }] $core_right $bank1_y] \
  -max_density $channel_density
create_blockage -region [list $bank_west [expr { $bank2_y + $bank_height }] $core_right $bank3_y] \
  -max_density $channel_density
create_blockage -region [list $core_left [expr { $compressor_bottom_row + $compressor_row_height }] \
  [expr { $hist_west + $hist_width }] $compressor_top_row] \
  -max_density $channel_density

# REPLAY MANAGER AND RING UNIT REGIONS
# The corner north of the column and east of the compressor block holds about 0.46 mm2, too little
# for the replay manager (about 0.11 mm2 of cells) beside the ring unit, the decision loop and the
# clock root. The manager's window and scheduler therefore stand west of the column's north pair,
# toward the read issue, with a density cap. The ring unit stays in the corner under its pins,
# near the clock root, because its local gates hang on the root's own tree.
proc placement_region { name box pattern { keep_out {} } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if { ![string match $pattern $inst_name] } {
      continue
    }
    set kept_out 0
    foreach other $keep_out {
      if { [string match $other $inst_name] } {
        set kept_out 1
      }
    }
    if { !$kept_out } {
      $group addInst $inst
      incr count
    }
  }
  puts "macros: region $name at {$box} holds $count cells of $pattern"
}

set manager_width 480.0
set manager_density 50
set manager_box [list [expr { $bank_west - $halo - $manager_width }] $bank2_y \
  [expr { $bank_west - $halo }] [expr { $bank3_y + $bank_height }]]
# The descriptor's capture flops (entry_start, entry_words, rel_addr) stay by its pins: placed
# with the window, its read data ran about 1 mm at 0.05 pF behind the macro's output, which left
# setup +0.07 ns after routing and the output over its capacitance limit.
placement_region replay_manager $manager_box u_replay.u_manager.* \
  {u_replay.u_manager.entry_start* u_replay.u_manager.entry_words* u_replay.u_manager.rel_addr*}
create_blockage -region $manager_box -max_density $manager_density

# The placer keeps other cells out of a region, so the ring unit's is a strip at the corner's west
# side, and the acknowledgment register, the descriptor's capture flops and the buffers on the
# descriptor's outputs keep the rest. With the whole corner given to it the ring unit filled only its
# west edge, and the descriptor's output buffers stood too far from its pins for their capacitance.
set ring_width 180.0
set ring_west [expr { $hist_west + $hist_width + $halo }]
set ring_box [list $ring_west [expr { $bank3_y + $bank_height + $halo }] \
  [expr { $ring_west + $ring_width }] [expr { $desc_south - $halo }]]
placement_region ring $ring_box u_ring.*
