set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set top kodiak_rdoq

set_thread_count 8

# slow corner timing
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib

proc read_physical {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $::platform/lef/fakeregfile_64x64.lef
    read_lef $::platform/lef/fakeram7_64x256.lef
}

proc load_stage {name} {
    read_db $::build/$name.odb
    read_sdc $::env(FLOW_SDC)
    after_load
    set_routing_layers -signal M2-M7 -clock M4-M7
}

proc after_load {} {
    source $::platform/setRC.tcl
    set_dont_use $::barred_cells
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# cells that repair may not bring in, as in synthesis
set barred_cells {*DFFHQx4_* *DFFLQ* *DFFASRHQN* *DHL* *DLL* *x1p*_ASAP7* *xp*_ASAP7* *DFF*_ASAP7_75t_SL
    *SDF*_ASAP7_75t_SL *BUF*_ASAP7_75t_SL}
