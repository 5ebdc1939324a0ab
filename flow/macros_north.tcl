# COMPRESSOR BLOCK, NORTH-WEST
set compressor_channel 120.0
set head0 [find_macro u_match u_head0]
set head1 [find_macro u_match u_head1]
set hist0 [find_macro u_match u_hist0]
set hist1 [find_macro u_match u_hist1]
lassign [master_size $head0] head_width head_height
lassign [master_size $hist0] hist_width hist_height
set compressor_row_height [expr { max($head_height, $hist_height) }]
set hist_west [expr { $core_left + $head_width + $row_gap }]
set compressor_top_row [expr { $core_top - $compressor_row_height }]
set compressor_bottom_row [expr { $compressor_top_row - $compressor_channel - $compressor_row_height }]

place_macro -macro_name [$head0 getName] -location [list $core_left [expr { $core_top - $head_height }]] -orientation R0 -exact
place_macro -macro_name [$hist0 getName] -location [list $hist_west [expr { $core_top - $hist_height }]] -orientation R0 -exact
place_macro -macro_name [$head1 getName] -location [list $core_left $compressor_bottom_row] -orientation MX -exact
place_macro -macro_name [$hist1 getName] -location [list $hist_west $compressor_bottom_row] -orientation MX -exact

# DESCRIPTORS, NORTH-EAST CORNER
set desc [find_macro u_replay u_desc]
lassign [master_size $desc] desc_width desc_height
place_macro -macro_name [$desc getName] \
  -location [list [expr { $core_right - $desc_width }] [expr { $core_top - $desc_height }]] \
  -orientation R0 -exact
