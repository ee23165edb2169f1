set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set top kodiak_rdoq

set_thread_count 8

# libraries by corner: the slow one alone through placement, the fast one as well from the clock tree on,
# for hold repair; the SRAM macros have one view, which stands in both
set lib_dir $platform/lib/NLDM
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]

proc corner_libraries {corner} {
    set process [dict get {slow SS fast FF} $corner]
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
            $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    lappend files $::lib_dir/fakeregfile_64x64.lib $::lib_dir/fakeram7_64x256.lib
}

if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [corner_libraries $corner] {
            read_liberty -corner $corner $file
        }
    }
} else {
    foreach file [corner_libraries $corners] {
        read_liberty $file
    }
}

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
    set ::clock_tree_built [expr {![regexp {^[1-6]_} $name]}]
    read_sdc $::env(FLOW_SDC)
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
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

# fill in each threshold voltage, since a gap takes a filler of the implant of the cells beside it
set fill_cells {}
foreach vt {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$vt
    }
}

# Settings of the layouts from the clock tree on, from the environment; the defaults are those of the layouts
# released up to release 1.7.
proc flow_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Hold repair to a margin in ps. With HOLD_REPAIR_CELLS set, the repair may add only those cells: they are
# freed from the bar for this call, every other buffer is barred for it, and the bar is put back after.
proc repair_hold {margin} {
    set cells [flow_setting HOLD_REPAIR_CELLS ""]
    if {$cells eq ""} {
        repair_timing -hold -hold_margin $margin
        return
    }
    set others {}
    foreach lib_cell [get_lib_cells {*/BUF* */HB*}] {
        if {[lsearch -exact $cells [get_name $lib_cell]] < 0} {
            lappend others $lib_cell
        }
    }
    set chosen [get_lib_cells [lmap cell $cells {string cat */ $cell}]]
    if {[llength $chosen] == 0} {
        error "HOLD_REPAIR_CELLS names no library cell: $cells"
    }
    unset_dont_use $chosen
    set_dont_use $others
    repair_timing -hold -hold_margin $margin
    unset_dont_use $others
    set_dont_use $::barred_cells
}
