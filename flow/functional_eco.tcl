source [file dirname [info script]]/setup.tcl

# the released layout, untouched by this flow's own stages
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
after_load
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# the patch: spare cells joined to new nets, and register or gate pins moved to the patch's outputs
set touched {}
set spares {}
set patch [open $::env(ECO_PATCH)]
foreach line [split [read $patch] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line "\t"]
    set operation [lindex $fields 0]
    set inst [$block findInst [lindex $fields 1]]
    if {$inst eq "NULL"} {
        error "patch names no instance [lindex $fields 1]"
    }
    if {$operation eq "use"} {
        $inst setDoNotTouch 0
        lappend spares $inst
        continue
    }
    lassign $fields operation name pin net_name old_name
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch names no pin $name/$pin"
    }
    set old [$iterm getNet]
    set current [expr {$old eq "NULL" ? "" : [$old getName]}]
    if {$current ne $old_name} {
        error "$name/$pin is on '$current', the patch expects '$old_name'"
    }
    if {$current eq $net_name} {
        continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        dict set touched $current $old
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set touched $net_name $net
}
close $patch
puts "functional eco: [dict size $touched] nets joined or cut"

# only the touched nets are routed again; every cell stays where it is
global_route -start_incremental
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/functional_eco_drc.rpt
set antenna_violations [check_antennas -report_file $build/reports/antenna_functional_eco.rpt]
puts "antenna violations after the functional eco: $antenna_violations"
check_placement -verbose

# the spares in use keep dont_touch, like the rest of their clusters and their tie nets
foreach inst $spares {
    $inst setDoNotTouch 1
}
foreach name [dict keys $touched] {
    if {[string match spare_* $name]} {
        [$block findNet $name] setDoNotTouch 1
    }
}

global_connect
save_stage 10_functional_eco
