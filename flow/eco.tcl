source [file dirname [info script]]/setup.tcl
load_stage 8_route

set block [ord::get_db_block]

# timing on the routed layout as sign-off extracts it (flow/extract_rc.tcl), with the kit's one set of rules
# read for each corner
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# every cell as it stands, to find what the repair adds, resizes or moves
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
set ::eco_extra_nets {}
if {[flow_setting CLOCK_SLEW_REPAIR 0]} {
    source [file dirname [info script]]/clock_slew.tcl
}
if {[flow_setting LITE_CLK_ROUTED_BALANCE 0]} {
    source [file dirname [info script]]/lite_clk_balance.tcl
}
# Hold is repaired on sign-off's parasitics to 16 ps, which leaves the margin of release 1.1 (12.4 ps at FF) after
# the touched nets are routed again. At 1 GHz the routed layout read 9.8 ps at FF in sign-off, on scan inputs
# that the flow had repaired to 18 ps on its estimates.
repair_timing -setup -setup_margin 5
repair_hold [flow_setting HOLD_MARGIN_ECO_PS 16]

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# the wires of every net on a changed cell are taken up and routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
            && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $::eco_extra_nets {
    dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# rows are filled again ahead of routing, so that no filler lands under a finished wire
filler_placement $fill_cells
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/eco_drc.rpt
check_placement -verbose
check_antennas -report_file $build/reports/antenna_eco.rpt

global_connect
save_stage 9_eco
