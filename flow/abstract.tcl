set block [ord::get_db_block]

# the floorplan places every port as a signal pin, so the ports that the SDC's clocks start from are marked
# as clock pins here, in this session only, for the abstract to declare them so
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
        [$block findBTerm [get_full_name $source]] setSigType CLOCK
    }
}

# the written abstract closes every layer in use over the whole die, M7 included, which would take the
# reserved tracks from the chip, so only its signal pins are kept and the supply pins and obstructions are
# written here
set raw_lef $views/$top.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tech [ord::get_db_tech]
proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# supply straps on M8 and M9
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
                dict lappend straps $net [list [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# M7 closed between the reserved tracks, one spacing clear of them
set m7 [$tech findLayer M7]
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        lappend reserved [list [$box xMin] [$box xMax]]
    }
}
if {![llength $reserved]} {
    error "views: no M7 routing blockages in the layout"
}
set spacing [$m7 getSpacing]
set m7_used {}
set x [$die xMin]
foreach strip [lsort -integer -index 0 $reserved] {
    lassign $strip low high
    if {$low - $spacing > $x} {
        lappend m7_used [list $x [expr {$low - $spacing}]]
    }
    set x [expr {$high + $spacing}]
}
if {$x < [$die xMax]} {
    lappend m7_used [list $x [$die xMax]]
}

# the abstract with its supply pins and obstructions replaced
set in [open $raw_lef]
set out [open $views/$top.lef w]
puts $out "# $stamp"
set skip ""
foreach line [split [string trimright [read $in] "\n"] "\n"] {
    if {[string match "*generated-by:*" $line]} {
        continue
    }
    if {$skip ne ""} {
        if {[string trimright $line] eq $skip} {
            set skip ""
        }
        continue
    }
    if {[regexp {^  PIN (VDD|VSS)$} $line -> net]} {
        set skip "  END $net"
        continue
    }
    if {$line eq "  OBS"} {
        set skip "  END"
        continue
    }
    if {$line eq "END $top"} {
        foreach {net use} {VDD POWER VSS GROUND} {
            puts $out "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
            foreach layer {M9 M8} {
                puts $out "      LAYER $layer ;"
                foreach strap [dict get $straps $net] {
                    if {[lindex $strap 0] eq $layer} {
                        puts $out "        RECT [join [lmap value [lrange $strap 1 4] { um $value }]] ;"
                    }
                }
            }
            puts $out "    END\n  END $net"
        }
        puts $out "  OBS"
        foreach layer {M1 M2 M3 M4 M5 M6} {
            puts $out "    LAYER $layer ;"
            puts $out "      RECT [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;"
        }
        puts $out "    LAYER M7 ;"
        foreach span $m7_used {
            puts $out "      RECT [um [lindex $span 0]] [um [$die yMin]] [um [lindex $span 1]] [um [$die yMax]] ;"
        }
        puts $out "  END"
    }
    puts $out $line
}
close $in
close $out

set in [open $views/$top.lef]
set written [read $in]
close $in
foreach port $clock_ports {
    if {[string first "\n  PIN $port\n    DIRECTION INPUT ;\n    USE CLOCK ;\n" $written] < 0} {
        error "views: the abstract does not give $port as a clock pin"
    }
}
