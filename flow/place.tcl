source [file dirname [info script]]/setup.tcl
load_stage 2_scan_swap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# lane fences, where the design has them, hold for a first global placement only. The placer places each fence on
# its own against the rest held still, which leaves long wires between them, so a second, unfenced pass starts from
# that arrangement and shortens them.
set fenced [expr {[info exists ::env(FLOW_LANE_FENCES)] && $::env(FLOW_LANE_FENCES) ne ""}]
if {$fenced} {
    source $::env(FLOW_LANE_FENCES)
}

# timing-driven global placement, before the scan chains exist
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

if {$fenced} {
    foreach region [$block getRegions] {
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
    global_placement -incremental -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1
}

save_stage 3_place_global
