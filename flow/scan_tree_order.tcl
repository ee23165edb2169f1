# Scan chains stitched again on the built clock tree (sourced by flow/cts.tcl when SCAN_TREE_ORDER is 1).
#
# flow/scan_stitch.tcl orders each chain by place before the tree exists, so that neighbours on a chain may hang on
# different leaves, or behind different clock gates, and share only the top of the tree. At the fast corner the
# timing derates then count against hold on the whole unshared part of both clock paths, and a plain QN to SI
# connection misses the hold goal. Here every chain keeps its clock, its ports and its length, but the flip-flops
# of each clock are taken in the order of the tree: by their path of tree cells from the clock port (so that
# leaves of one branch follow each other), and within a leaf by place, in rows that snake. Each chain's first
# scan input stays on the net that feeds it from its scan_in port, and its scan_out buffer moves to its new last
# flip-flop. Buffers left driving nothing are removed. build/.../scan_chains.txt is written again.

set block [ord::get_db_block]

# the instance that drives a net, or ""
proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the cells of the clock network above a register, from the port down to its leaf: buffers, inverters and gates
proc tree_path {inst} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            break
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            break
        }
        set path [linsert $path 0 [$driver getName]]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    return $path
}

# the flip-flop or port ahead of a scan input, through buffers and inverters that repair put on the way; the
# relays passed are collected in ::scan_relays
proc scan_source {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            error "scan net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list flop $driver]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            error "scan net [$net getName] is driven by [$driver getName] ($master)"
        }
        dict set ::scan_relays [$driver getName] $driver
        set net [[$driver findITerm A] getNet]
    }
}

# the chains as stitched: for each scan_in port, the flip-flops in order
set ::scan_relays {}
set next {}
set first {}
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops $inst
    set si_net [[$inst findITerm SI] getNet]
    lassign [scan_source $si_net] kind source
    if {$kind eq "port"} {
        dict set first $source [list $inst $si_net]
    } else {
        dict set next [$source getName] $inst
    }
}
set chain_count [dict size $first]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set port "scan_in\[$index\]"
    if {![dict exists $first $port]} {
        error "no chain starts at $port"
    }
    lassign [dict get $first $port] inst in_net
    set members [list $inst]
    while {[dict exists $next [$inst getName]]} {
        set inst [dict get $next [$inst getName]]
        lappend members $inst
    }
    lappend chains [list $index $in_net $members]
}
set chained 0
foreach chain $chains {
    incr chained [llength [lindex $chain 2]]
}
if {$chained != [llength $flops]} {
    error "the chains hold $chained of [llength $flops] scan flip-flops"
}

# the clock port of a register, and its key in tree order: the tree path, then the row, snaking
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
        set driver [scan_driver $net]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    [lindex [$net getBTerms] 0] getName
}

# flip-flops of each clock in tree order
set by_leaf {}
foreach inst $flops {
    set path [tree_path $inst]
    dict lappend by_leaf [join $path /] $inst
}
set ordered {}
foreach leaf [lsort [dict keys $by_leaf]] {
    set members [dict get $by_leaf $leaf]
    set rows {}
    foreach inst $members {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] $inst]
    }
    set forward 1
    set leaf_order {}
    foreach row [lsort -integer [dict keys $rows]] {
        set cells [lsort -integer -index 0 [dict get $rows $row]]
        if {!$forward} {
            set cells [lreverse $cells]
        }
        foreach cell $cells {
            lappend leaf_order [lindex $cell 1]
        }
        set forward [expr {!$forward}]
    }
    set port [clock_port [lindex $members 0]]
    dict lappend ordered $port {*}$leaf_order
}

# each chain takes the next run of its clock's flip-flops, in the order of the chains
set taken {}
set restitched {}
foreach chain $chains {
    lassign $chain index in_net members
    set port [clock_port [lindex $members 0]]
    set start [expr {[dict exists $taken $port] ? [dict get $taken $port] : 0}]
    set run [lrange [dict get $ordered $port] $start [expr {$start + [llength $members] - 1}]]
    if {[llength $run] != [llength $members]} {
        error "clock $port has too few flip-flops for chain $index"
    }
    dict set taken $port [expr {$start + [llength $members]}]
    lappend restitched [list $index $port $in_net $run]
}
dict for {port list} $ordered {
    if {[dict get $taken $port] != [llength $list]} {
        error "clock $port: [dict get $taken $port] of [llength $list] flip-flops on chains"
    }
}

# stitch: every scan input taken off its net first, then joined to its new source
foreach inst $flops {
    [$inst findITerm SI] disconnect
}
set out [open $::build/scan_chains.txt w]
set links_in_leaf 0
set links 0
foreach chain $restitched {
    lassign $chain index port in_net run
    set previous $in_net
    set previous_leaf ""
    foreach inst $run {
        [$inst findITerm SI] connect $previous
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous_leaf ne ""} {
            incr links
            if {$leaf eq $previous_leaf} {
                incr links_in_leaf
            }
        }
        set previous_leaf $leaf
        set previous [[$inst findITerm QN] getNet]
    }
    # The relays that serve scan_out alone, from the port back to the first net that also has other loads,
    # such as an inverter pair that setup repair put on the old last flip-flop's output for its functional
    # loads. The last of them is joined to the new last flip-flop; a shared relay stays where it is.
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set buffer ""
    while {1} {
        set driver [scan_driver $net]
        if {$driver eq ""} {
            error "scan_out\[$index\] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} break
        if {![regexp {^(BUF|INV|HB)} $master]} {
            error "scan_out\[$index\] is driven through [$driver getName] ($master)"
        }
        set buffer $driver
        set net [[$driver findITerm A] getNet]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} break
    }
    if {$buffer eq ""} {
        error "scan_out\[$index\] has no buffer"
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    set last_box [[lindex $run end] getBBox]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED
    puts $out "chain $index clock $port length [llength $run] first [[lindex $run 0] getName]\
        last [[lindex $run end] getName]"
}
close $out

# relays of the old order left without loads
set removed 0
set again 1
while {$again} {
    set again 0
    dict for {name relay} $::scan_relays {
        set output ""
        foreach iterm [$relay getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "NULL" || $output eq "" ||
                [llength [$output getITerms]] + [llength [$output getBTerms]] <= 1} {
            foreach iterm [$relay getITerms] {
                $iterm disconnect
            }
            odb::dbInst_destroy $relay
            if {$output ne "" && $output ne "NULL" && [llength [$output getITerms]] == 0
                    && [llength [$output getBTerms]] == 0} {
                odb::dbNet_destroy $output
            }
            set ::scan_relays [dict remove $::scan_relays $name]
            incr removed
            set again 1
            break
        }
    }
}
puts [format "scan order by the tree: %d chains, %d of %d links within one leaf, %d relays removed" \
    [llength $restitched] $links_in_leaf $links $removed]
