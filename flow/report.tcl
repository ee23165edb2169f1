source [file dirname [info script]]/setup.tcl
set stage $::env(REPORT_STAGE)
load_stage $stage
set reports $build/reports
file mkdir $reports

if {[string match *route* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# timing at the slow corner, ideal clocks, with the SDC's derates and uncertainty
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
    > $reports/${stage}_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/${stage}_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
check_setup -verbose > $reports/${stage}_constraint_checks.rpt
report_design_area > $reports/${stage}_area.rpt

# summary
set out [open $reports/${stage}_summary.txt w]
puts $out "stage $stage"
puts $out [format "setup wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $out [format "hold wns %.1f ps" [sta::worst_slack -min]]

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
puts [read [open $reports/${stage}_summary.txt]]
