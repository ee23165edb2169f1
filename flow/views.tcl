source [file dirname [info script]]/setup.tcl

# one corner a session: with several loaded, a view takes the slow corner's clock-to-output
if {[llength $corners] != 1} {
    error "views: one corner a session, not $corners"
}
set views $build/views
file mkdir $views

# the views are timed without the drivers of the ports, which the parent design supplies, so that the
# driving cell is not counted into every arc
set view_sdc $views/view_func.sdc
set in [open $::env(FLOW_SDC)]
set out [open $view_sdc w]
foreach line [split [read $in] "\n"] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $out $line
    }
}
close $in
close $out
set ::env(FLOW_SDC) $view_sdc

load_stage final
read_spef $build/$top.spef

set suffix [dict get {slow ss fast ff} $corners]
write_timing_model -library_name ${top}_$suffix $views/${top}_$suffix.lib
if {$corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
