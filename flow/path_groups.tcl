source [file dirname [info script]]/setup.tcl
set stage $::env(REPORT_STAGE)
load_stage $stage
if {[info exists ::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
} elseif {[string match *route* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

proc worst {args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "path groups: no path for $args"
    }
    set path [lindex $paths 0]
    format "%+7.1f ps  %s -> %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

set lines [list "setup slack at the slow corner by path group, stage $stage"]

# choice loop: each lane's choice and significance registers to themselves and to the next lane
set loop {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^g_lane\\\[(\d+)\\\]\.u_lane\.loop_(choice|sig)_q} [$inst getName] -> lane]} {
        dict lappend loop $lane [$inst getName]
    }
}
if {[dict size $loop] < 2} {
    error "path groups: choice-loop registers of [dict size $loop] lanes found"
}
foreach lane [lsort -integer [dict keys $loop]] {
    set clocks [get_pins [lmap name [dict get $loop $lane] { string cat $name /CLK }]]
    set own [get_pins [lmap name [dict get $loop $lane] { string cat $name /D }]]
    lappend lines "choice loop, lane $lane to itself:    [worst -from $clocks -to $own]"
    set next [expr {$lane + 1}]
    if {[dict exists $loop $next]} {
        set neighbour [get_pins [lmap name [dict get $loop $next] { string cat $name /D }]]
        lappend lines "choice loop, lane $lane to lane $next:    [worst -from $clocks -to $neighbour]"
    }
}

# ports by interface
foreach prefix {res_ lvl_ rec_ cost_ axil_} {
    set inputs [get_ports -quiet "${prefix}*" -filter "direction == input"]
    set outputs [get_ports -quiet "${prefix}*" -filter "direction == output"]
    if {[llength $inputs]} {
        lappend lines "inputs ${prefix}*:    [worst -from $inputs]"
    }
    if {[llength $outputs]} {
        lappend lines "outputs ${prefix}*:    [worst -to $outputs]"
    }
}

# SRAMs: read paths from the clock pins, write and address paths into the inputs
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
lappend lines "out of the SRAMs:    [worst -from $clock_pins]"
lappend lines "into the SRAMs:    [worst -to $data_pins]"

set out [open $build/reports/${stage}_path_groups.txt w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
