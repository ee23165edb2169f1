source [file dirname [info script]]/setup.tcl
load_stage 7_cts

set_wire_rc -clock -layer M5

# global route on M2 to M7; the M7 reservation stands in the floorplan as obstructions
set_global_routing_layer_adjustment M2-M7 0.3
global_route -congestion_report_file $build/reports/congestion_route.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the global routes, then route the touched nets again. The scan enable tree is freed for the slew
# repair as after the clock tree. Sign-off's extraction read fast-corner hold up to 5.4 ps below the flow's
# final figure on a scan input path, so hold is repaired to 18 ps here, to keep 12 ps at sign-off.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5
repair_hold [flow_setting HOLD_MARGIN_ROUTE_PS 18]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the kit has no antenna rules, so this must find nothing
set antenna_violations [check_antennas -report_file $build/reports/antenna_global_route.rpt]
puts "antenna violations after global route: $antenna_violations"

# fill every row ahead of detailed routing, so that no filler lands under a finished wire
filler_placement $fill_cells
check_placement -verbose
global_connect

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/route_drc.rpt \
    -droute_end_iter 64
set antenna_violations [check_antennas -report_file $build/reports/antenna_route.rpt]
puts "antenna violations after detailed route: $antenna_violations"

global_connect
save_stage 8_route
