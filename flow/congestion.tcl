source [file dirname [info script]]/setup.tcl
load_stage 5_place_detail

# the global route of flow/global_route.tcl again, with the router's table of use by layer and its guides for the
# congestion maps; the stage's own database is left as it is
set_global_routing_layer_adjustment M2-M7 0.3
global_route -allow_congestion -verbose -guide_file $::env(CONGESTION_GUIDES)
