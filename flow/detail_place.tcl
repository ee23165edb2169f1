source [file dirname [info script]]/setup.tcl
load_stage 4_scan_stitch

estimate_parasitics -placement
detailed_placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
save_stage 5_place_detail
write_verilog $build/5_place_detail.v
