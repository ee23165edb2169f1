source [file dirname [info script]]/setup.tcl
load_stage $::env(CLOCK_STAGE)
read_spef $::env(CLOCK_SPEF)

# clock pins of registers, clock gates and SRAMs
set pins [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[string match -nocase *clk $name] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
                lappend pins [get_pins [$inst getName]/$name]
            }
        }
    }
}

# rising-edge arrival, early and late, at every corner
set out [open $::env(CLOCK_TABLE) w]
puts $out "clock\tcorner\tkind\tpin\tearly_ps\tlate_ps"
set seen {}
foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set master [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match ICG* [$master getName]]} {
        set kind gate
    } else {
        set kind register
    }
    foreach scene [sta::scenes] {
        set corner [$scene name]
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        foreach line [split $text "\n"] {
            if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
                puts $out [join [list $clock $corner $kind $name $early $late] "\t"]
            }
        }
    }
}
close $out
