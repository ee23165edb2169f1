# The lite_clk tree balanced against the routed clk tree (sourced by flow/eco.tcl when LITE_CLK_ROUTED_BALANCE is
# 1, after sign-off's parasitics are read and the incremental global route is opened).
#
# flow/cts.tcl puts BUFx4 delay buffers at the lite_clk port until the mean latency of the lite_clk registers
# meets that of clk on the placement estimate. The routed clk tree comes out faster than that estimate, and the
# lite_clk tree, a few cells, does not, so on extracted wires lite_clk ends later. Here the delay buffers are
# taken out one by one from the tree's end of the chain while the slow-corner gap is over half the last step. The
# nets of the chain are listed in ::eco_extra_nets, to be routed again.

set block [ord::get_db_block]

# the delay buffers from the port on
proc lite_clk_chain {} {
    set chain {}
    set net [[[ord::get_db_block] findBTerm lite_clk] getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match lite_clk_delay* [$inst getName]]} break
        lappend chain $inst
        set net [[$inst findITerm Y] getNet]
    }
    return $chain
}

proc lite_clk_gap {corner} {
    expr {[mean_clock_arrival lite_clk $corner] - [mean_clock_arrival clk $corner]}
}

set chain [lite_clk_chain]
set gap [lite_clk_gap slow]
puts [format "lite_clk balance: %d delay buffers, lite_clk mean %+.1f ps from clk at SS, %+.1f at FF" \
    [llength $chain] $gap [lite_clk_gap fast]]
set step 20.0
set removed 0
while {$gap > $step / 2 && [llength $chain] > 0} {
    set buffer [lindex $chain end]
    set name [$buffer getName]
    remove_buffers [get_cells $name]
    incr removed
    set chain [lite_clk_chain]
    set left [lite_clk_gap slow]
    set step [expr {$gap - $left}]
    set gap $left
    puts [format "lite_clk balance: %s removed, lite_clk mean %+.1f ps from clk at SS" $name $gap]
}

# the nets from the port to the tree's root, to be routed again
set net [[$block findBTerm lite_clk] getNet]
lappend ::eco_extra_nets $net
foreach inst [lite_clk_chain] {
    lappend ::eco_extra_nets [[$inst findITerm Y] getNet]
}
puts [format "lite_clk balance: %d delay buffers removed, %d left; lite_clk mean %+.1f ps from clk at SS, %+.1f at FF" \
    $removed [llength [lite_clk_chain]] [lite_clk_gap slow] [lite_clk_gap fast]]
