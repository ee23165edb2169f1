source [file dirname [info script]]/setup.tcl
load_stage 2_scan_swap

# timing-driven global placement, before the scan chains exist
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

save_stage 3_place_global
