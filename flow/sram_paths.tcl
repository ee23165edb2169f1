# worst setup (slow corner) or hold (fast corner) slack of the paths into and out of the SRAM macros
set process $::env(SRAM_PATHS_PROCESS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(SRAM_PATHS_DEF)
read_spef $::env(SRAM_PATHS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SRAM_PATHS_SDC)
set_propagated_clock [all_clocks]

# SRAM clock pins start the read paths, SRAM inputs end the write and address paths
set clock_pins {}
set data_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        set pin [get_pins -quiet "[$inst getName]/$name"]
        if {$pin eq "" || [$iterm getNet] eq "NULL"} continue
        if {[string match *clk $name]} {
            lappend clock_pins $pin
        } elseif {[$iterm isInputSignal]} {
            lappend data_pins $pin
        }
    }
}
if {![llength $clock_pins] || ![llength $data_pins]} {
    error "no SRAM pins found"
}

set side [expr {$process eq "SS" ? "max" : "min"}]
foreach {label through pins} [list "out of the SRAMs" -from $clock_pins "into the SRAMs" -to $data_pins] {
    set paths [find_timing_paths $through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "no $side path $label"
    }
    set path [lindex $paths 0]
    puts [format "%s %s %s: %+.1f ps, %s to %s" $process $side $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
