# a copy of the placed layout with faults that the flow gates must reject: a macro moved onto another and
# left unfixed, a third unfixed, and a supply pin left open
source flow/setup.tcl
read_db $build/5_place_detail.odb

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
lassign [[lindex $macros 0] getLocation] x y
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setLocation $x $y
[lindex $macros 2] setPlacementStatus PLACED

foreach inst [$block getInsts] {
    set iterm [$inst findITerm VDD]
    if {$iterm ne "NULL" && ![[$inst getMaster] isBlock]} {
        $iterm disconnect
        break
    }
}

write_db $build/faulty_placed.odb
