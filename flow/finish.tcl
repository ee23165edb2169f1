source [file dirname [info script]]/setup.tcl
set stage $::env(FINISH_STAGE)
load_stage $stage

# the DEF for sign-off is written ahead of extraction, which drops the router's patches
write_def $build/final.def
write_db $build/final.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/$top.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* DECAP*} $build/${top}_pg.v

# the platform gives M8 and M9 no resistance; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$top.spef
