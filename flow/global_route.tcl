source [file dirname [info script]]/setup.tcl
load_stage 5_place_detail

set_global_routing_layer_adjustment M2-M7 0.3
global_route -congestion_report_file $build/reports/congestion.rpt -allow_congestion

save_stage 6_route_global
