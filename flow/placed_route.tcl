# GLOBAL ROUTE OF THE PLACEMENT
# Before any tree, with the flow's layers and the route stage's adjustment of 0 (pre_global_route.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
global_route -allow_congestion -verbose -congestion_report_file $::env(PLACED_ROUTE_REPORT)
