source [file join [file dirname [info script]] .. find_macro.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr { [$die xMin] / double($dbu) }]
set die_bottom [expr { [$die yMin] / double($dbu) }]
set die_right [expr { [$die xMax] / double($dbu) }]
set die_top [expr { [$die yMax] / double($dbu) }]
set halo $::env(MACRO_HALO)

source [file join [file dirname [info script]] .. pin_procs.tcl]

# WEST: INPUT STREAM AT THE COMPRESSOR CHANNEL'S WEST MOUTH
set channel_bottom [lindex [macro_box [find_macro u_match u_head1]] 3]
set channel_top [lindex [macro_box [find_macro u_match u_head0]] 1]
place_row [ports in_*] Metal3 \
  $die_left [expr { $channel_bottom + $halo }] $die_left [expr { $channel_top - $halo }]

# EAST: EGRESS AT THE SOUTH REPLAY CHANNEL'S EAST MOUTH, BETWEEN BANKS 0 AND 1
set channel_bottom [lindex [macro_box [find_macro u_replay u_bank0]] 3]
set channel_top [lindex [macro_box [find_macro u_replay u_bank1]] 1]
place_row [ports eg_*] Metal3 \
  $die_right [expr { $channel_bottom + $halo }] $die_right [expr { $channel_top - $halo }]

# EAST: ACKNOWLEDGMENTS UNDER THE DESCRIPTOR MACRO, NORTH OF THE REPLAY COLUMN
set ack_pitch 4.0
set ack_names [ports ack_*]
set desc_bottom [lindex [macro_box [find_macro u_replay u_desc]] 1]
set ack_top [expr { $desc_bottom - $halo }]
set column_top [lindex [macro_box [find_macro u_replay u_bank3]] 3]
set ack_bottom [expr { $ack_top - $ack_pitch * ([llength $ack_names] - 1) }]
if { $ack_bottom < $column_top + $halo } {
  error "pins: the ack_ pins need $ack_bottom to $ack_top, the replay column reaches $column_top"
}
place_row $ack_names Metal3 $die_right $ack_bottom $die_right $ack_top

# NORTH: CLOCKS, RESETS, RING AND SCAN
# Between the compressor block and the descriptor macro. core_clk takes the west end, nearest
# the compressor block and the replay column's north-west corner, where the clock trunks turn.
# East of it follow the grade's west group in its order along the edge (scan_out, scan_in,
# scan_en, test_mode, core_rst_n) and then its east group (ring_clk, ring_rst_n, ring_in,
# ring_out). The pitch is the grade's 4 um, or the widest multiple of the Metal2 track pitch that
# fits the stretch.
set north_free_left [expr { [lindex [macro_box [find_macro u_match u_hist0]] 2] + $halo }]
set north_free_right [expr { [lindex [macro_box [find_macro u_replay u_desc]] 0] - $halo }]
set grade_west_names [concat core_rst_n test_mode scan_en [ports scan_in*] [ports scan_out*]]
set grade_east_names [concat ring_clk ring_rst_n [ports ring_in*] [ports ring_out*]]
set north_names [concat core_clk [lreverse $grade_west_names] $grade_east_names]
set track 0.48
set steps [expr { [llength $north_names] - 1 }]
set north_pitch [expr { min(4.0, floor(($north_free_right - $north_free_left) / $steps / $track) * $track) }]
if { $north_pitch < 4 * $track } {
  error "pins: [llength $north_names] north ports leave a pitch of $north_pitch um between $north_free_left and $north_free_right"
}
place_row $north_names Metal2 $north_free_left $die_top \
  [expr { $north_free_left + $north_pitch * $steps }] $die_top
puts "pins: [llength $north_names] north ports at a pitch of $north_pitch um from $north_free_left um"

check_pins_placed
