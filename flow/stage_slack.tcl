source [file dirname [info script]]/setup.tcl
load_stage final
read_spef $::env(STAGE_SLACK_SPEF)

# lane stages by register prefix, in pipeline order
set stages {
    scale {scale_}
    level {level_}
    dequant {dequant_}
    error {error_}
    distortion {distortion_}
    sum {sum_}
    compare {compare_}
    select {select_ loop_}
    decode {decode_}
    output {out_}
}

set data_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^g_lane\\\[\d+\\\]\.u_lane\.([a-z]+_)} [$inst getName] -> prefix]} continue
    if {[[$inst getMaster] findMTerm D] eq "NULL"} continue
    dict lappend data_pins $prefix "[$inst getName]/D"
}

set lines [list "worst setup slack at the slow corner into each lane stage's registers, routed layout"]
foreach {stage prefixes} $stages {
    set pins {}
    foreach prefix $prefixes {
        if {![dict exists $data_pins $prefix]} {
            error "stage slack: no lane registers named $prefix*"
        }
        lappend pins {*}[dict get $data_pins $prefix]
    }
    set paths [find_timing_paths -to [get_pins $pins] -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "stage slack: no path into the $stage stage"
    }
    set path [lindex $paths 0]
    lappend lines [format "%-11s %4d registers  %+7.1f ps  %s" $stage [llength $pins] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
}

set out [open $build/reports/stage_slack.txt w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
