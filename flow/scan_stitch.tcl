source [file dirname [info script]]/setup.tcl
load_stage 3_spares

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# the clock port behind a register's clock pin, through clock gates, buffers and inverters
proc clock_port_of {net} {
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# scan flip-flops by clock domain, with their placed centres
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port_of [[$inst findITerm CLK] getNet]]
    if {$port eq ""} {
        error "scan flip-flop [$inst getName] has no clock port behind its clock pin"
    }
    set box [$inst getBBox]
    dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chains shared out by flip-flop count, at least one a domain; no chain mixes clocks
set total 0
dict for {port flops} $domains {
    incr total [llength $flops]
}
set shares {}
set given 0
dict for {port flops} $domains {
    set share [expr {max(1, int(round(double($chain_count) * [llength $flops] / $total)))}]
    dict set shares $port $share
    incr given $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict incr shares $largest [expr {$chain_count - $given}]

# each domain is cut into vertical stripes of equal count, one chain a stripe, and each chain snakes
# north and south through its stripe; clk sorts first, so its chains take the lower scan port numbers
set chains {}
foreach port [lsort [dict keys $domains]] {
    set flops [lsort -integer -index 1 [dict get $domains $port]]
    set count [dict get $shares $port]
    set size [expr {int(ceil(double([llength $flops]) / $count))}]
    for {set i 0} {$i < $count} {incr i} {
        set stripe [lsort -integer -index 2 [lrange $flops [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]]
        if {$i % 2} {
            set stripe [lreverse $stripe]
        }
        lappend chains [list $port [lmap flop $stripe {lindex $flop 0}]]
    }
}

# stitch: scan_in[k] to the first scan input, each QN to the next scan input, the last QN to scan_out[k]
# through a buffer that drives the port. SDFH has only QN, which gives the inverse of SI in shift, so every
# flip-flop inverts the chain's data; a chain of odd length delivers scan_in[k] inverted
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set out [open $build/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain port flops
    set previous [$block findNet "scan_in\[$index\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set out_net [$block findNet "scan_out\[$index\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            foreach dangling [$driver getITerms] {
                $dangling disconnect
            }
            odb::dbInst_destroy $driver
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set last_box [[lindex $flops end] getBBox]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED
    puts $out "chain $index clock $port length [llength $flops] first [[lindex $flops 0] getName]\
        last [[lindex $flops end] getName]"
    incr index
}
close $out

# tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

# buffer trees for the scan enable and the new loads
estimate_parasitics -placement
repair_design

global_connect
save_stage 4_scan_stitch
