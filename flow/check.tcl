source [file dirname [info script]]/setup.tcl
read_db $build/$::env(CHECK_STAGE).odb
after_load

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# endpoints: the flow's constraints reach every register, input and output
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
with_output_to_variable text {check_setup -verbose}
puts $text
foreach line [split $text \n] {
    if {[string trim $line] ne "" && ![string is space [string index $line 0]]} {
        lappend failures "timing: $line"
    }
}

# constraints: every pattern of each mode's SDC queries must find something
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set options {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-filter -of_objects}} {
                lappend options $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-of_objects" ni $options && "-quiet" ni $options} {
            foreach pattern $patterns {
                if {![llength [checked_COMMAND {*}$options -quiet $pattern]]} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        return [checked_COMMAND {*}$args]
    }]
}
foreach sdc $::env(CHECK_SDC) {
    set ::unmatched {}
    source $sdc
    foreach query $::unmatched {
        lappend failures "$sdc: no object for '$query'"
    }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename checked_$command $command
}

# macros: placed, fixed, inside the core and apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
            || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    foreach other $macros {
        lassign $other other_name x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            lappend failures "macro $name overlaps $other_name"
        }
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $macros] != 10} {
    lappend failures "[llength $macros] macros, 10 expected"
}

# placement legality of the cells
if {[catch {check_placement} message]} {
    lappend failures "placement: $message"
}

# supplies: every supply pin on a net, and each grid joined
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "grid $net: $message"
    }
}

foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "flow check: [llength $failures] failures"
    exit 1
}
puts "flow check: passed"
