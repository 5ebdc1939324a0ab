foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The layout tool's own global route stays in its database, which this tool cannot read. The
# picture is of a global route of the clocked placement here, with the flow's tracks and layers.
source $::env(TRACKS_TCL)
set_global_routing_layer_adjustment Metal2-Metal5 0.3
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
global_route -allow_congestion

foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -width 800 -display_option {Rows/CoreSite false} \
  -display_option {{Heat Maps/Routing Congestion} true} $::env(PICTURE_PNG)
