source [file join [file dirname [info script]] find_macro.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr { [$die xMin] / double($dbu) }]
set die_bottom [expr { [$die yMin] / double($dbu) }]
set die_right [expr { [$die xMax] / double($dbu) }]
set die_top [expr { [$die yMax] / double($dbu) }]
set halo $::env(MACRO_HALO)

source [file join [file dirname [info script]] pin_procs.tcl]

# WEST: INPUT STREAM AT THE COMPRESSOR CHANNEL MOUTH
set channel_bottom [lindex [macro_box [find_macro u_match u_head1]] 3]
set channel_top [lindex [macro_box [find_macro u_match u_head0]] 1]
place_row [ports in_*] Metal3 \
  $die_left [expr { $channel_bottom + $halo }] $die_left [expr { $channel_top - $halo }]

# EAST: EGRESS AT THE REPLAY CHANNEL MOUTH
set channel_bottom [lindex [macro_box [find_macro u_replay u_bank1]] 3]
set channel_top [lindex [macro_box [find_macro u_replay u_bank3]] 1]
place_row [ports eg_*] Metal3 \
  $die_right [expr { $channel_bottom + $halo }] $die_right [expr { $channel_top - $halo }]

# EAST: ACKNOWLEDGMENTS UNDER THE DESCRIPTOR MACRO
set ack_pitch 4.0
set ack_names [ports ack_*]
set desc_bottom [lindex [macro_box [find_macro u_replay u_desc]] 1]
set ack_top [expr { $desc_bottom - $halo }]
place_row $ack_names Metal3 \
  $die_right [expr { $ack_top - $ack_pitch * ([llength $ack_names] - 1) }] $die_right $ack_top

# NORTH: CLOCKS, RESETS, RING AND SCAN
# core_clk sits at the middle of the edge. The test ports go west of it and the ring
# ports east of it, each group between the clock and the macros along the north edge.
set north_pitch 4.0
set middle [expr { ($die_left + $die_right) / 2.0 }]
set north_free_left [expr { [lindex [macro_box [find_macro u_match u_hist0]] 2] + $halo }]
set north_free_right [expr { [lindex [macro_box [find_macro u_replay u_desc]] 0] - $halo }]

place_pin -pin_name core_clk -layer Metal2 -location [list $middle $die_top] -force_to_die_boundary

set west_names [concat core_rst_n test_mode scan_en [ports scan_in*] [ports scan_out*]]
set west_end [expr { $middle - $north_pitch * [llength $west_names] }]
set east_names [concat ring_clk ring_rst_n [ports ring_in*] [ports ring_out*]]
set east_end [expr { $middle + $north_pitch * [llength $east_names] }]
if { $west_end < $north_free_left || $east_end > $north_free_right } {
  error "pins: north ports need $west_end to $east_end, free span is $north_free_left to $north_free_right"
}
place_row $west_names Metal2 [expr { $middle - $north_pitch }] $die_top $west_end $die_top
place_row $east_names Metal2 [expr { $middle + $north_pitch }] $die_top $east_end $die_top

check_pins_placed
