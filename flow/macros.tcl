source [file join [file dirname [info script]] find_macro.tcl]
source [file join [file dirname [info script]] macro_frame.tcl]

# REPLAY BLOCK, SOUTH-EAST
set replay_channel 160.0
set bank0 [find_macro u_replay u_bank0]
set bank1 [find_macro u_replay u_bank1]
set bank2 [find_macro u_replay u_bank2]
set bank3 [find_macro u_replay u_bank3]
lassign [master_size $bank0] bank_width bank_height
set bank_east [expr { $core_right - $bank_width }]
set bank_west [expr { $bank_east - $row_gap - $bank_width }]
set replay_top_row [expr { $core_bottom + $bank_height + $replay_channel }]

place_macro -macro_name [$bank0 getName] -location [list $bank_west $core_bottom] -orientation MX -exact
place_macro -macro_name [$bank1 getName] -location [list $bank_east $core_bottom] -orientation MX -exact
place_macro -macro_name [$bank2 getName] -location [list $bank_west $replay_top_row] -orientation R0 -exact
place_macro -macro_name [$bank3 getName] -location [list $bank_east $replay_top_row] -orientation R0 -exact

source [file join [file dirname [info script]] macros_north.tcl]

foreach inst [list $bank0 $bank1 $bank2 $bank3 $head0 $head1 $hist0 $hist1 $desc] {
  $inst setPlacementStatus FIRM
}

# CHANNEL DENSITY
# Cells in the channels are held to half the area. The rest is kept for the wide
# buses along them and for the delay cells that SRAM input hold may still need.
set channel_density 50
create_blockage -region [list $bank_west [expr { $core_bottom + $bank_height }] $core_right $replay_top_row] \
  -max_density $channel_density
create_blockage -region [list $core_left [expr { $compressor_bottom_row + $compressor_row_height }] \
  [expr { $hist_west + $hist_width }] $compressor_top_row] \
  -max_density $channel_density
