# Clock buffers resized on the routed tree (sourced by flow/eco.tcl when CLOCK_SLEW_REPAIR is 1, after sign-off's
# parasitics are read and the incremental global route is opened).
#
# The tree builder sizes its buffers for the slew aim on its own estimate of the wires. Where a routed net of the
# tree is longer, the edge at its far loads comes out slower than the aim at SS, and the registers behind those
# loads form the late tail of the tree. The buffer that drives such a net takes the next larger size, up to
# BUFx24, until the edge at every load meets the aim or no larger size is left.

set aim [flow_setting CLOCK_TREE_SLEW_PS 60]
set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx24_ASAP7_75t_L}

proc load_slew {inst} {
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set resized 0
foreach round {1 2 3} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        set size [lsearch -exact $sizes $master]
        if {$size < 0 || $size == [llength $sizes] - 1} continue
        set slew [load_slew $inst]
        if {$slew <= $aim} continue
        set larger [lindex $sizes [expr {$size + 1}]]
        replace_cell [get_cells [$inst getName]] $larger
        puts [format "clock slew: %s %s to %s, %.1f ps at its loads at SS" [$inst getName] $master $larger $slew]
        incr changed
    }
    incr resized $changed
    if {$changed == 0} break
}
puts "clock slew: $resized resizes for the $aim ps aim"
