source [file dirname [info script]]/setup.tcl
load_stage 1_floorplan

# every flip-flop to its scan twin of the same size and threshold; scan_replace fails on this kit, so the
# swap is done on the database, and the scan inputs stay open until the chains are stitched by location
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
set other {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
            lappend other [$inst getName]
        }
        continue
    }
    set name [$inst getName]
    set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flip-flops, [llength $other] left: $other"

# the clock gates that synthesis inserted have their test enable tied low; in shift every gate is held open
# by scan_en, as the RTL's own gates are
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    set tied 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
    }
    if {!$tied} {
        error "clock gate [$inst getName] has a test enable that is neither scan_en nor tied low"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr joined
}
puts "scan swap: test enables of $joined inserted clock gates joined to scan_en"
if {[llength $other]} {
    error "flip-flops without a scan twin: [lrange $other 0 9]"
}

global_connect
save_stage 2_scan_swap
