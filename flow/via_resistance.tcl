# The technology LEF gives the cut layers no resistance, so extraction takes the vias' values from the platform's
# RC settings (kOhm there, ohm here), as sign-off does. Without them the views' setup at SS read 2.3 ps better than
# sign-off's timing of the same layout.
set rc_file [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set via_count 0
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
        incr via_count
    }
}
close $rc_file
if {$via_count == 0} {
    error "no via resistance found in the platform's RC settings"
}
