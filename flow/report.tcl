source [file dirname [info script]]/setup.tcl
set stage $::env(REPORT_STAGE)
load_stage $stage
set reports $build/reports
file mkdir $reports
set label [expr {[info exists ::env(REPORT_LABEL)] ? $::env(REPORT_LABEL) : $stage}]

if {[info exists ::env(REPORT_SPEF)]} {
    # extracted parasitics: the kit has one set of rules, which serves every corner
    read_spef $::env(REPORT_SPEF)
} elseif {[string match *route* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# timing at the slow corner, ideal clocks, with the SDC's derates and uncertainty
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
    > $reports/${label}_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/${label}_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${label}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${label}_electrical.rpt
check_setup -verbose > $reports/${label}_constraint_checks.rpt
report_design_area > $reports/${label}_area.rpt

# summary
set out [open $reports/${label}_summary.txt w]
puts $out "stage $label"
puts $out [format "setup wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $out [format "hold wns %.1f ps" [sta::worst_slack -min]]
if {[llength $corners] > 1} {
    foreach scene [sta::scenes] {
        puts $out [format "%s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" [$scene name] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}
if {$::clock_tree_built} {
    report_clock_skew -digits 1 > $reports/${label}_skew.rpt
    report_clock_latency -digits 1 >> $reports/${label}_skew.rpt
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set counts {}
set areas {cell 0.0 tap 0.0 macro 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* $name]} {
        set kind tap
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    } else {
        set kind cell
        regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt
        dict incr counts $vt
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts $out "cells $cells ([join [lmap {vt count} $counts {format "%s %.1f%%" $vt [expr {100.0 * $count / $cells}]}] ", "])"
puts $out [format "utilization %.1f%% (cells %.0f, taps %.0f, macros %.0f um2 over a core of %.0f um2)" \
    [expr {100.0 * ([dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]) / $core_area}] \
    [dict get $areas cell] [dict get $areas tap] [dict get $areas macro] $core_area]
close $out
puts [read [open $reports/${label}_summary.txt]]

# the scan enable is constant in both modes, so the slew of its tree shows only once it is freed, as sign-off
# judges it
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $reports/${label}_electrical_scan_enable.rpt
