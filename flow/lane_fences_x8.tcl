# Lane fences of the eight-lane derivative, sourced by flow/place.tcl for its first global placement: eight boxes
# in a ring round the centre of the lane area, lane 0 in the north-west and then clockwise, so that every lane lies
# beside the lane whose choice it takes and lane 7 comes back beside lane 0 through the line history. The register
# slave, the tables, the engine and the line history keep the centre, which every lane borders, the writer and feed
# the channel, and the collector and outputs the east edge between the level banks.

source $build/floorplan_settings.tcl
set lanes 8
set lanes_west 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        set lanes_west [expr {max($lanes_west, double([[$inst getBBox] xMax]) / $dbu + $halo)}]
    }
}
# the collector and outputs take the east edge between the level banks and a column about 7 um wide west of
# their pin strips
set lanes_east 210.0

# synthesis names only registers, so every other cell takes the unit that most of its neighbours on small data
# nets belong to, ring by ring
set lane_of [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^g_lane\\\[(\d+)\\\]\.} $name -> lane]} {
        dict set lane_of $name $lane
    } elseif {[regexp {^(u_|g_bank)} $name]} {
        dict set lane_of $name other
    }
}
set neighbours [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set members {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ni {SI SE CLK}} {
            lappend members [[$iterm getInst] getName]
        }
    }
    if {[llength $members] > 24} {
        continue
    }
    foreach member $members {
        dict lappend neighbours $member {*}$members
    }
}
set open {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $lane_of $name] && ![[$inst getMaster] isBlock] && [dict exists $neighbours $name]} {
        lappend open $name
    }
}
while {[llength $open]} {
    set found [dict create]
    foreach name $open {
        set votes [dict create]
        foreach other [dict get $neighbours $name] {
            if {[dict exists $lane_of $other]} {
                dict incr votes [dict get $lane_of $other]
            }
        }
        if {[dict size $votes]} {
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]] 0]
            dict set found $name $best
        }
    }
    if {![dict size $found]} {
        break
    }
    set lane_of [dict merge $lane_of $found]
    set open [lmap name $open {expr {[dict exists $found $name] ? [continue] : $name}}]
}

# one region a lane
proc fence_box {region x1 y1 x2 y2} {
    odb::dbBox_create $region {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $::dbu)}}]
}

set cell_width [expr {($lanes_east - $lanes_west) / 3}]
set cell_height [expr {($core_ury - $core_lly) / 3}]
set ring_places {{0 2} {1 2} {2 2} {2 1} {2 0} {1 0} {0 0} {0 1}}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lassign [lindex $ring_places $lane] column row
    set box_west [expr {$lanes_west + $column * $cell_width}]
    set box_bottom [expr {$core_lly + $row * $cell_height}]
    set box_east [expr {$box_west + $cell_width}]
    set box_top [expr {$box_bottom + $cell_height}]
    set region [odb::dbRegion_create $block lane_$lane]
    $region setRegionType EXCLUSIVE
    fence_box $region $box_west $box_bottom $box_east $box_top
    set group [odb::dbGroup_create $region lane_$lane]
    set members 0
    dict for {name unit} $lane_of {
        if {$unit eq $lane} {
            $group addInst [$block findInst $name]
            incr members
        }
    }
    puts "lane fence $lane: $members cells in [format {%.2f %.2f %.2f %.2f} $box_west $box_bottom $box_east $box_top] um"
}
