read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# CONNECTIONS
# Each line connects one pin of a spare cell, or the D pin of an answer register, to a net. A net
# that the release 1.1 layout lacks is created. No cell is added, removed, moved or resized. The
# last column is the RTL signal on the net, named as in u_ring.u_regfile of release 1.2, and
# "of release 1.1" marks a bit of the answer word as it was before the patch.
# cell                                          pin      net                                   carries
set connections {
  spare_34_aoi21                                A1       u_replay.u_manager.st_outstanding[6]  {st_outstanding[6]}
  spare_34_aoi21                                A2       u_replay.u_manager.st_outstanding[5]  {st_outstanding[5]}
  spare_34_aoi21                                B1       spare_34_low                          {1'b0}
  spare_34_aoi21                                Y        eco_count_6_5_n                       {!(st_outstanding[6] & st_outstanding[5])}
  spare_34_nand2                                A        u_replay.u_manager.st_outstanding[4]  {st_outstanding[4]}
  spare_34_nand2                                B        u_replay.u_manager.st_outstanding[3]  {st_outstanding[3]}
  spare_34_nand2                                Y        eco_count_4_3_n                       {!(st_outstanding[4] & st_outstanding[3])}
  spare_34_nor2                                 A        eco_count_6_5_n                       {!(st_outstanding[6] & st_outstanding[5])}
  spare_34_nor2                                 B        eco_count_4_3_n                       {!(st_outstanding[4] & st_outstanding[3])}
  spare_34_nor2                                 Y        eco_count_6_to_3                      {&st_outstanding[6:3]}
  spare_28_mux2                                 A0       u_replay.u_manager.st_outstanding[8]  {st_outstanding[8]}
  spare_28_mux2                                 A1       spare_28_high                         {1'b1}
  spare_28_mux2                                 S        u_replay.u_manager.st_outstanding[7]  {st_outstanding[7]}
  spare_28_mux2                                 X        eco_count_8_or_7                      {st_outstanding[8] | st_outstanding[7]}
  spare_28_aoi21                                A1       eco_count_6_to_3                      {&st_outstanding[6:3]}
  spare_28_aoi21                                A2       spare_28_high                         {1'b1}
  spare_28_aoi21                                B1       eco_count_8_or_7                      {st_outstanding[8] | st_outstanding[7]}
  spare_28_aoi21                                Y        eco_window_room                       {!window_full}
  spare_29_aoi21                                A1       _08736_                               {read_access}
  spare_29_aoi21                                A2       _08278_                               {access_addr == REG_STATUS}
  spare_29_aoi21                                B1       spare_29_low                          {1'b0}
  spare_29_aoi21                                Y        eco_status_clear_n                    {!status_read}
  spare_35_nand2                                A        spare_35_flop_q                       {window_full_seen}
  spare_35_nand2                                B        eco_status_clear_n                    {!status_read}
  spare_35_nand2                                Y        eco_window_full_kept_n                {!(window_full_seen & !status_read)}
  spare_35_aoi21                                A1       eco_window_room                       {!window_full}
  spare_35_aoi21                                A2       eco_window_full_kept_n                {!(window_full_seen & !status_read)}
  spare_35_aoi21                                B1       spare_35_low                          {1'b0}
  spare_35_aoi21                                Y        eco_window_full_seen_next             {window_full | window_full_seen & !status_read}
  spare_35_flop                                 D        eco_window_full_seen_next             {window_full | window_full_seen & !status_read}
  spare_35_flop                                 CLK      clknet_leaf_5_clock_ungated           {clk_free}
  spare_35_flop                                 RESET_B  net5686                               {rst_n}
  spare_29_nand2                                A        _08278_                               {access_addr == REG_STATUS}
  spare_29_nand2                                B        spare_35_flop_q                       {window_full_seen}
  spare_29_nand2                                Y        eco_status_bit_n                      {!(access_addr == REG_STATUS & window_full_seen)}
  spare_29_nor2                                 A        eco_status_bit_n                      {!(access_addr == REG_STATUS & window_full_seen)}
  spare_29_nor2                                 B        _08342_                               {access_write}
  spare_29_nor2                                 Y        eco_status_bit                        {access_addr == REG_STATUS & window_full_seen & !access_write}
  spare_29_mux2                                 A0       _08514_                               {answer_value[18] of release 1.1}
  spare_29_mux2                                 A1       spare_29_high                         {1'b1}
  spare_29_mux2                                 S        eco_status_bit                        {access_addr == REG_STATUS & window_full_seen & !access_write}
  spare_29_mux2                                 X        eco_answer_18                         {answer_value[18]}
  u_ring.u_cross.answer_value_held[18]$_DFF_P_  D        eco_answer_18                         {answer_value[18]}
  spare_24_nor2                                 A        _08281_                               {access_addr[7:2] != 6'd0}
  spare_24_nor2                                 B        net3616                               {access_write}
  spare_24_nor2                                 Y        eco_id_read_0_3                       {access_addr[7:2] == 6'd0 & !access_write}
  spare_24_aoi21                                A1       eco_id_read_0_3                       {access_addr[7:2] == 6'd0 & !access_write}
  spare_24_aoi21                                A2       _08276_                               {access_addr[1:0] == 2'd0}
  spare_24_aoi21                                B1       spare_24_low                          {1'b0}
  spare_24_aoi21                                Y        eco_id_read_n                         {!(access_addr == REG_ID & !access_write)}
  spare_24_mux2                                 A0       spare_24_low                          {1'b0}
  spare_24_mux2                                 A1       _08318_                               {answer_value[0] of release 1.1}
  spare_24_mux2                                 S        eco_id_read_n                         {!(access_addr == REG_ID & !access_write)}
  spare_24_mux2                                 X        eco_answer_0                          {answer_value[0]}
  u_ring.u_cross.answer_value_held[0]$_DFF_P_   D        eco_answer_0                          {answer_value[0]}
  spare_28_inv                                  A        _08367_                               {answer_value[1] of release 1.1}
  spare_28_inv                                  Y        eco_answer_1_n                        {!answer_value[1] of release 1.1}
  spare_28_nand2                                A        eco_answer_1_n                        {!answer_value[1] of release 1.1}
  spare_28_nand2                                B        eco_id_read_n                         {!(access_addr == REG_ID & !access_write)}
  spare_28_nand2                                Y        eco_answer_1                          {answer_value[1]}
  u_ring.u_cross.answer_value_held[1]$_DFF_P_   D        eco_answer_1                          {answer_value[1]}
}

# CELLS AS THEY WERE
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# EDITS
# The pin leaves its old net first. Every net on either side of an edit is recorded.
set touched [dict create]
foreach { cell pin net_name signal } $connections {
  set inst [$block findInst $cell]
  if { $inst eq "NULL" } {
    error "patch: no cell $cell"
  }
  if { ![string match spare_* $cell] && $pin ne "D" } {
    error "patch: $cell is no spare cell, and only its D pin may change"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "patch: $cell has no pin $pin"
  }
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    if { ![string match eco_* $net_name] } {
      error "patch: no net $net_name in the release 1.1 layout"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  # Spare logic cells are dont_touch, so that repairs leave them, and stay so after the edit.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  dict set touched $net_name 1
}

# CHECKS
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] } {
    error "patch: cell $name was added"
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { $now ne [dict get $cells_before $name] } {
    error "patch: cell $name changed from [dict get $cells_before $name] to $now"
  }
}
if { [llength [$block getInsts]] != [dict size $cells_before] } {
  error "patch: a cell was removed"
}

# A touched net is routed again within Metal1 to Metal4, so it must have had no wire above.
set held_layers { Via4 Metal5 TopVia1 TopMetal1 }
set touched_names [lsort [dict keys $touched]]
foreach net_name $touched_names {
  set net [$block findNet $net_name]
  if { [$net isSpecial] } {
    error "patch: $net_name is a supply or special net"
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if { $layer in $held_layers } {
        error "patch: $net_name has a wire on $layer, which must not change"
      }
    }
  }
  odb::dbWire_destroy $wire
}

set list_file [open $::env(ECO_TOUCHED_NETS) w]
puts $list_file [join $touched_names "\n"]
close $list_file
puts "patch: [expr { [llength $connections] / 4 }] connections, [llength $touched_names] nets to route"

write_db $::env(ECO_PATCHED_ODB)
write_def $::env(ECO_PATCHED_DEF)
