# port timing of the routed block flat, or of its Liberty view as the only cell of an empty top
set role $::env(VIEWS_ROLE)
set process $::env(VIEWS_PROCESS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

if {$role eq "flat"} {
    set platform $::env(FLOW_HOME)/platforms/asap7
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
    read_def $::env(VIEWS_DEF)

    # parasitics extracted afresh with the kit's rules, as sign-off extracts them
    source [file dirname [info script]]/../flow/via_resistance.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(VIEWS_SPEF)
    read_spef $::env(VIEWS_SPEF)

    # the budgets' reference register is chosen from the extracted clock arrivals, as sign-off chooses it
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $::env(VIEWS_EFFECTIVE_SDC)
} else {
    # the drivers of the top's ports, and the view
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_${process}_nldm_220122.lib.gz
    read_liberty $::env(VIEWS_LIBERTY)
    read_verilog $::env(VIEWS_TOP_NETLIST)
    link_design view_top
    read_sdc $::env(VIEWS_SDC)
}

proc finite {values} {
    lmap value $values {
        if {![string is double -strict $value] || abs($value) > 1e6} continue
        set value
    }
}

# worst slack of the paths from an input or to an output; none for a port that no check reaches
set sram_ports {}
proc port_slack {port direction side} {
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    foreach end $ends {
        set far [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
        if {![$far is_top_level_port] && [get_property [$far instance] is_macro]} {
            lappend ::sram_ports [get_full_name $port]
        }
    }
    set slacks [finite [lmap end $ends { get_property $end slack }]]
    expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}
}

# arrival and slew of a clock at the pins that its port drives
proc clock_pin_arrival {clock} {
    set loads [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
    set late [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin arrival_max_rise }]]
    set early [tcl::mathfunc::min {*}[lmap pin $loads { get_property $pin arrival_min_rise }]]
    set slew [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max_rise }]]
    list $late $early $slew
}

# every port: worst setup and hold slack, latest and earliest arrival of an output
set top_pins {}
set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} {
    set pin [$pins next]
    dict set top_pins [get_full_name $pin] $pin
}
$pins finish

set out [open $::env(VIEWS_TABLE) w]
puts $out "kind\tname\tdirection\tsetup_slack_ps\thold_slack_ps\tlate_arrival_ps\tearly_arrival_ps"
foreach name [lsort -dictionary [dict keys $top_pins]] {
    set pin [dict get $top_pins $name]
    set direction [sta::pin_direction $pin]
    set row [list port $name $direction [port_slack $pin $direction max] [port_slack $pin $direction min]]
    if {$direction eq "output"} {
        set late [finite [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]]
        set early [finite [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]]
        lappend row [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] : ""}]
        lappend row [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] : ""}]
    }
    puts $out [join $row \t]
}
foreach clock {clk lite_clk} {
    puts $out [join [list clock_pin $clock "" "" "" {*}[clock_pin_arrival $clock]] \t]
}

# the registers whose clock arrival the port budgets count from, and the spread of the register clock arrivals
if {$role eq "flat"} {
    foreach key [array names ::clock_arrival::chosen] {
        set pin $::clock_arrival::chosen($key)
        set clock [lindex [split $key ,] 0]
        puts $out [join [list reference $clock [get_full_name $pin] "" "" \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
    }
    foreach clock {clk lite_clk} {
        set late {}
        set early {}
        foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
            if {[get_property [$pin instance] is_macro]} continue
            lappend late [get_property $pin arrival_max_rise]
            lappend early [get_property $pin arrival_min_rise]
        }
        puts $out [join [list insertion $clock registers "" "" \
            [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [mean_clock_arrival $clock]] \t]
    }

    # paths between the clocks, which an offset between their pins shifts
    foreach {launch capture} {clk lite_clk lite_clk clk} {
        set slacks {}
        foreach side {max min} {
            set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
                -group_path_count 1]
            set values [finite [lmap end $ends { get_property $end slack }]]
            lappend slacks [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
        }
        puts $out [join [list crossing $launch $capture {*}$slacks] \t]
    }
    puts $out [join [list sram_ports [llength [lsort -unique $sram_ports]] [join [lsort -unique $sram_ports] ,]] \t]
}
close $out
