source [file dirname [info script]]/setup.tcl
load_stage 6_route_global

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a buffer at every data port, so that the parent design sees one known load and driver at each pin
buffer_ports -inputs -outputs
detailed_placement

# clock wires are estimated on M5, where the tree is routed, not at the platform's average
set_wire_rc -clock -layer M5

# the driver of a net, or ""
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each SRAM clock pin has a clock gate of its own, enabled in the cycles in which the port reads or writes.
# An SRAM clock pin is 25 fF, which the RTL's gate drives in over 100 ps at the slow corner, so the gates
# are made stronger, and each is placed at its pin before the tree is built.
set sram_gates {}
set sram_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match *clk [[$iterm getMTerm] getName]]} continue
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "SRAM clock pin [$inst getName]/[[$iterm getMTerm] getName] has no clock gate of its own"
        }
        set gate [$driver getInst]
        if {[llength [[$iterm getNet] getITerms]] != 2} {
            error "clock gate [$gate getName] drives more than its SRAM clock pin"
        }
        $gate swapMaster $sram_gate_master
        lassign [centre [$iterm getBBox]] pin_x pin_y
        $gate setLocation $pin_x $pin_y
        $gate setPlacementStatus PLACED
        lappend sram_gates [list $gate $iterm]
    }
}
detailed_placement
puts "clock tree: [llength $sram_gates] SRAM clock gates at their pins"

# trees for clk and lite_clk from LVT buffers; the tool settings bound skew, so that the builder does not spend
# it on timing
set tree_options {}
if {[info exists ::env(TREE_BUILDER_OPTIONS)]} {
    set tree_options $::env(TREE_BUILDER_OPTIONS)
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list [flow_setting CLOCK_TREE_BUFFERS {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}] \
    {*}$tree_options

# The tree builder clocks a gate like a register, and its SRAM pin would come one gate delay later. Each gate
# is moved up to the net in front of its leaf buffer, so that the pin is clocked about when the registers of
# that leaf are; a leaf buffer left without loads is removed.
foreach entry $sram_gates {
    lassign $entry gate iterm
    set gate_clock [$gate findITerm CLK]
    set leaf_net [$gate_clock getNet]
    set leaf [[net_driver $leaf_net] getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
        error "clock gate [$gate getName] is not behind a buffer of the tree"
    }
    set feed [[$leaf findITerm A] getNet]
    $gate_clock disconnect
    $gate_clock connect $feed
    puts "clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] behind [$gate getName],\
        fed from [$feed getName] ahead of leaf buffer [$leaf getName]"
    if {[llength [$leaf_net getITerms]] == 1} {
        puts "clock tree: leaf buffer [$leaf getName] removed"
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
    }
}
detailed_placement

# A strong buffer at the clk pin, where asked: the pin lies on the die's edge, far from the tree's root, and the
# port's driving cell alone would drive that wire.
set port_buffer [flow_setting CLOCK_PORT_BUFFER ""]
if {$port_buffer ne ""} {
    set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set clk_place [lmap value [centre $clk_box] {expr {double($value) / $dbu}}]
    insert_buffer -net [get_nets -of_objects [get_ports clk]] -buffer_cell $port_buffer \
        -buffer_name clk_port_buffer -net_name clk_port -location $clk_place
    detailed_placement
}

# scan chains in the order of the tree's leaves, where asked
if {[flow_setting SCAN_TREE_ORDER 0]} {
    source [file dirname [info script]]/scan_tree_order.tcl
    detailed_placement
}

# port budgets now follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# lite_clk has a far smaller tree than clk, and paths between the two domains are single-cycle clk paths, so
# buffers at the lite_clk port delay its tree until its registers' mean latency meets that of clk
set port_box [[lindex [[$block findBTerm lite_clk] getBPins] 0] getBBox]
set port_place [lmap value [centre $port_box] {expr {double($value) / $dbu}}]
set delay_buffers 0
set step 20.0
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival lite_clk slow]}]
while {$gap > $step / 2 && $delay_buffers < 16} {
    insert_buffer -net [get_nets -of_objects [get_ports lite_clk]] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name lite_clk_delay -net_name lite_clk_delay -location $port_place
    estimate_parasitics -placement
    incr delay_buffers
    set left [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival lite_clk slow]}]
    set step [expr {$gap - $left}]
    set gap $left
}
puts [format "clock tree: %d buffers ahead of the lite_clk tree, mean latency clk %.1f ps, lite_clk %.1f ps" \
    $delay_buffers [mean_clock_arrival clk slow] [mean_clock_arrival lite_clk slow]]
detailed_placement

# the reference pins of the port budgets are chosen again on the balanced trees
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# scan_en is held constant in both modes, so the timer leaves its buffer tree out of the slew repair; sign-off
# still judges its slew at every scan flip-flop, so it is freed for the repair
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]

# setup at the slow corner, hold at both with a margin for the SRAM inputs and the extraction to come
repair_timing -setup -setup_margin 10
repair_hold [flow_setting HOLD_MARGIN_TREE_PS 15]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_connect
save_stage 7_cts
