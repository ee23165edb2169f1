source [file dirname [info script]]/setup.tcl

read_physical
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_sdc $::env(FLOW_SDC)
after_load

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
source $::env(FLOW_OUTLINE)
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$die_width - $core_margin}]
set core_ury [expr {$die_height - $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# M7 reservation: of every 24 tracks the first 8 are blocked, over the whole block, for the chip's routes
set m7_period [expr {24 * 0.064}]
set m7_blocked_width [expr {7 * 0.064 + 0.032}]

proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

proc area_of {patterns} {
    set area 0.0
    foreach inst [$::block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set master [$inst getMaster]
                set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
                break
            }
        }
    }
    return $area
}

# macro x positions sit on the M7 reservation period, so that the macro grids' stacked vias land between
# the blocked tracks
proc on_period {x} {
    expr {ceil($x / $::m7_period - 1e-9) * $::m7_period}
}

# the SRAMs' M4 pins lie on the M4 tracks only where the macro's y is a multiple of the track pitch; off
# the tracks the router finds no access to them
set m4_pitch 0.048
proc on_m4_track {y {direction down}} {
    if {$direction eq "up"} {
        return [expr {ceil($y / $::m4_pitch - 1e-9) * $::m4_pitch}]
    }
    expr {floor($y / $::m4_pitch + 1e-9) * $::m4_pitch}
}

set res_banks [macros_of fakeregfile_64x64]
set level_banks [macros_of fakeram7_64x256]
set bank_master [[$block findInst [lindex $res_banks 0]] getMaster]
set level_master [[$block findInst [lindex $level_banks 0]] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set level_width [expr {double([$level_master getWidth]) / $dbu}]
set level_height [expr {double([$level_master getHeight]) / $dbu}]

# macro margins: rows are cut 2.5 um beside and 1.08 um above and below each macro, which keeps a strip along
# every pin edge free of cells; the strip is also a placement blockage
set halo 1.08
set pin_strip 2.5
set bank_gap 1.08

# feed channel: the writer, read addressing, rotation and stagger at 60% density beside the bank column, and
# at least 12 um, since the channel also carries the 512 read-data wires of both columns to the rotation
set column_height [expr {4 * $bank_height + 3 * $bank_gap}]
set channel_logic_area [area_of {u_writer.* u_feed.*}]
set channel_logic_width [expr {max(12.0, $channel_logic_area / (0.6 * $column_height))}]
set channel_width [expr {$channel_logic_width + 2 * $pin_strip}]

set column_a_x [on_period $core_llx]
set column_b_x [on_period [expr {$column_a_x + $bank_width + $channel_width}]]
set column_bottom [expr {$core_lly + 0.27 * round(($core_ury - $core_lly - $column_height) / 2 / 0.27)}]
set column_top [expr {$column_bottom + $column_height}]

# residual banks: column A mirrored with its pins facing east, column B with its pins facing west
foreach name $res_banks index {0 1 2 3 4 5 6 7} {
    set row [expr {$index % 4}]
    set y [on_m4_track [expr {$column_top - ($row + 1) * $bank_height - $row * $bank_gap}]]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $column_a_x $y] -orientation MY -exact
    } else {
        place_macro -macro_name $name -location [list $column_b_x $y] -orientation R0 -exact
    }
}

# level banks at the north-east and south-east corners, pins facing west
set level_x [expr {floor(($core_urx - $level_width) / $m7_period) * $m7_period}]
place_macro -macro_name [lindex $level_banks 0] \
    -location [list $level_x [on_m4_track [expr {$core_ury - $level_height}]]] -orientation R0 -exact
place_macro -macro_name [lindex $level_banks 1] -location [list $level_x [on_m4_track $core_lly up]] \
    -orientation R0 -exact

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# placement keep-outs
proc keep_out {x1 y1 x2 y2} {
    set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $::dbu)}}]
    odb::dbBlockage_create $::block {*}$box
}

# pin edges
keep_out [expr {$column_a_x + $bank_width}] [expr {$column_bottom - $halo}] \
    [expr {$column_a_x + $bank_width + $pin_strip}] [expr {$column_top + $halo}]
keep_out [expr {$column_b_x - $pin_strip}] [expr {$column_bottom - $halo}] $column_b_x [expr {$column_top + $halo}]
keep_out [expr {$level_x - $pin_strip}] [expr {$core_ury - $level_height - $halo}] $level_x $core_ury
keep_out [expr {$level_x - $pin_strip}] $core_lly $level_x [expr {$core_lly + $level_height + $halo}]

# rows and taps
tapcell -distance 24 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $pin_strip -halo_width_y $halo

# pins: the kept shapes of FLOW_PINS, by edge (res_* west; lvl_*, rec_* and cost_* east; axil_*, lite_clk and
# lite_rst_n north; clk, rst_n and scan_* south) on M6 and M5. Both grades keep release 1.1's (flow/pins.tcl), so
# that either drops into the same place of the parent's floorplan; the compact derivative has them moved onto its
# outline (flow/pins_compact.tcl).
source $::env(FLOW_PINS)
foreach pin $kept_pins {
    lassign $pin name layer x1 y1 x2 y2
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
}
set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]] ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
    error "floorplan: no kept shape for the pins $unplaced"
}

# power grid
source [file dirname [info script]]/pdn.tcl

# M7 reservation
set m7 [[ord::get_db_tech] findLayer M7]
for {set x 0.0} {$x + $m7_blocked_width <= $die_width} {set x [expr {$x + $m7_period}]} {
    odb::dbObstruction_create $block $m7 [expr {round($x * $dbu)}] 0 \
        [expr {round(($x + $m7_blocked_width) * $dbu)}] [expr {round($die_height * $dbu)}]
}

set out [open $build/floorplan_settings.tcl w]
foreach name {die_width die_height core_llx core_lly core_urx core_ury halo pin_strip channel_logic_area
        channel_width column_a_x column_b_x column_bottom column_top level_x m7_period m7_blocked_width} {
    puts $out [list set $name [set $name]]
}
close $out

save_stage 1_floorplan
