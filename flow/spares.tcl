# Spare cells (specification, section "Spare cells"): clusters on the plan's grid, placed after global placement
# and ahead of the scan chains and the clock tree. Every spare is fixed where it is placed; the gates and tie cells
# are dont_touch, the flip-flops are left free for the tree builder. A cluster's place follows only from the
# floorplan (rows, fixed cells, macros and placement blockages), so both grades get the same places.
source [file dirname [info script]]/setup.tcl
load_stage 3_place_global
source $::env(FLOW_SPARE_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }

# rows by height: each y holds segments {x_min x_max site_width orient}, and the occupied intervals of that y
set segments {}
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] $site_width [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $segments]]

set occupied {}
proc occupy {x1 y1 x2 y2} {
    foreach y $::row_ys {
        if {$y + $::row_height > $y1 && $y < $y2} {
            dict lappend ::occupied $y [list $x1 $x2]
        }
    }
}
set macros {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the segment of row y that holds [x1, x2), free of every occupied interval, or ""
proc free_segment {y x1 x2} {
    if {![dict exists $::segments $y]} {
        return ""
    }
    foreach segment [dict get $::segments $y] {
        lassign $segment sx1 sx2 site orient
        if {$x1 < $sx1 || $x2 > $sx2 || ($x1 - $sx1) % $site} continue
        if {[dict exists $::occupied $y]} {
            foreach interval [dict get $::occupied $y] {
                lassign $interval ox1 ox2
                if {$x1 < $ox2 && $x2 > $ox1} {
                    return ""
                }
            }
        }
        return $segment
    }
    return ""
}

# cells of a cluster: {master_base role tie_level}, split over two rows by width, widest first into the shorter row
proc master_of {base} {
    set master [$::db findMaster ${base}_ASAP7_75t_$::spare_vt]
    if {$master eq "NULL"} {
        error "spares: no cell ${base}_ASAP7_75t_$::spare_vt in the kit"
    }
    return $master
}
proc cluster_cells {lite_flops} {
    set cells {}
    foreach {base count level} $::spare_gates {
        for {set i 0} {$i < $count} {incr i} {
            lappend cells [list $base [string tolower $base]_$i gate $level]
        }
    }
    for {set i 0} {$i < $::spare_flops_per_cluster} {incr i} {
        lappend cells [list $::spare_flop [string tolower $::spare_flop]_clk_$i flop clk]
    }
    for {set i 0} {$i < $lite_flops} {incr i} {
        lappend cells [list $::spare_flop [string tolower $::spare_flop]_lite_clk_$i flop lite_clk]
    }
    lappend cells [list $::spare_tie_high tiehi tie high] [list $::spare_tie_low tielo tie low]
    set widths [lmap cell $cells {[master_of [lindex $cell 0]] getWidth}]
    set order [lsort -integer -decreasing -indices $widths]
    set rows {{} {}}
    set used {0 0}
    foreach index $order {
        set r [expr {[lindex $used 0] <= [lindex $used 1] ? 0 : 1}]
        lset rows $r [concat [lindex $rows $r] [list [lindex $cells $index]]]
        lset used $r [expr {[lindex $used $r] + [lindex $widths $index]}]
    }
    return [list $rows $used]
}

# the nearest free place for a cluster of two rows of widths w0 and w1 whose centre should be at (gx, gy)
proc place_cluster {gx gy w0 w1} {
    set width [expr {max($w0, $w1)}]
    set radius [um $::spare_radius]
    set best ""
    set best_cost ""
    foreach y $::row_ys {
        set dy [expr {abs($y + $::row_height - $gy)}]
        if {$dy > $radius || ![dict exists $::segments [expr {$y + $::row_height}]]} continue
        foreach segment [dict get $::segments $y] {
            lassign $segment sx1 sx2 site orient
            set x0 [expr {$sx1 + round(double($gx - $width / 2 - $sx1) / $site) * $site}]
            for {set step 0} {$step * $site <= $radius - $dy} {incr step} {
                foreach x [list [expr {$x0 + $step * $site}] [expr {$x0 - $step * $site}]] {
                    if {[free_segment $y $x [expr {$x + $w0}]] ne "" &&
                        [free_segment [expr {$y + $::row_height}] $x [expr {$x + $w1}]] ne ""} {
                        set cost [expr {$step * $site + $dy}]
                        if {$best eq "" || $cost < $best_cost} {
                            set best [list $x $y]
                            set best_cost $cost
                        }
                        break
                    }
                }
                if {$best ne "" && $best_cost <= $step * $site + $dy} break
            }
        }
    }
    return $best
}

proc inside_macro {x y} {
    foreach box $::macros {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

# the grid; the lite_clk clusters are the top row's nearest the lite_clk pin
set lite_box [[lindex [[$block findBTerm lite_clk] getBPins] 0] getBBox]
set lite_x [expr {([$lite_box xMin] + [$lite_box xMax]) / 2}]
set points {}
for {set r 0} {$r < $spare_rows} {incr r} {
    for {set c 0} {$c < $spare_columns} {incr c} {
        set gx [um [expr {$spare_first_x + $c * $spare_pitch_x}]]
        set gy [um [expr {$spare_first_y + $r * $spare_pitch_y}]]
        if {[inside_macro $gx $gy]} continue
        lappend points [list $r $c $gx $gy]
    }
}
set top [lsort -integer -index 0 -decreasing $points]
set top_row [lindex $top 0 0]
set top_points [lmap point $points {expr {[lindex $point 0] == $top_row ? $point : [continue]}}]
set by_distance [lsort -real -index 1 [lmap point $top_points {
    list $point [expr {abs([lindex $point 2] - $lite_x)}]}]]
set lite_points [lmap entry [lrange $by_distance 0 [expr {$spare_lite_clusters - 1}]] {lindex $entry 0}]

# nets the spares join
set scan_enable [$block findNet scan_en]
set clock_nets [dict create clk [[$block findBTerm clk] getNet] lite_clk [[$block findBTerm lite_clk] getNet]]
foreach net [list $scan_enable {*}[dict values $clock_nets]] {
    if {$net eq "NULL"} {
        error "spares: scan_en, clk or lite_clk has no net"
    }
}

set report [open $build/spare_clusters.txt w]
puts $report "# generated by flow/spares.tcl: one line a spare-cell cluster (grid point and placed box in um)"
set total_cells 0
set total_area 0
foreach point $points {
    lassign $point r c gx gy
    set lite [expr {$point in $lite_points ? $spare_lite_flops_per_cluster : 0}]
    lassign [cluster_cells $lite] rows used
    lassign $used w0 w1
    set place [place_cluster $gx $gy $w0 $w1]
    if {$place eq ""} {
        error "spares: no free place within $spare_radius um of grid point r${r}c${c}\
            ([expr {$gx / double($dbu)}], [expr {$gy / double($dbu)}])"
    }
    lassign $place x y
    set cluster ${spare_prefix}r${r}c${c}
    set high [odb::dbNet_create $block ${cluster}_hi]
    set low [odb::dbNet_create $block ${cluster}_lo]
    set cells 0
    set area 0
    foreach row_cells $rows row_y [list $y [expr {$y + $row_height}]] {
        set orient [lindex [free_segment $row_y $x [expr {$x + 1}]] 3]
        set cx $x
        foreach cell $row_cells {
            lassign $cell base suffix role level
            set master [master_of $base]
            set inst [odb::dbInst_create $block $master ${cluster}_$suffix]
            $inst setOrient $orient
            $inst setLocation $cx $row_y
            $inst setPlacementStatus FIRM
            incr cx [$master getWidth]
            incr cells
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            switch $role {
                tie {
                    [lindex [lmap iterm [$inst getITerms] {
                        expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect \
                        [expr {$level eq "high" ? $high : $low}]
                    $inst setDoNotTouch 1
                }
                gate {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect [expr {$level eq "high" ? $high : $low}]
                        }
                    }
                    $inst setDoNotTouch 1
                }
                flop {
                    [$inst findITerm D] connect $low
                    [$inst findITerm SE] connect $scan_enable
                    [$inst findITerm CLK] connect [dict get $clock_nets $level]
                    [$inst findITerm QN] connect [odb::dbNet_create $block ${cluster}_${suffix}_qn]
                }
            }
        }
        occupy $x $row_y $cx [expr {$row_y + $row_height}]
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
    puts $report [format "%s grid %.2f %.2f box %.3f %.3f %.3f %.3f cells %d area %.3f lite_clk_flops %d" $cluster \
        [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [expr {max($x + $w0, $x + $w1) / double($dbu)}] \
        [expr {($y + 2 * $row_height) / double($dbu)}] $cells $area $lite]
}
puts $report [format "total clusters %d cells %d area %.3f" [llength $points] $total_cells $total_area]
close $report
puts [format "spares: %d clusters, %d cells, %.1f um2" [llength $points] $total_cells $total_area]

global_connect
save_stage 3_spares
