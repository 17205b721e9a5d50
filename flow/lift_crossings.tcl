# Move each global-route guide that crosses a hardened lane below M7 up to M7
# Sourced by the global route stage and by the closing ECO at levels that hold lanes.
# Over a hardened lane only M7 is free, but the global router's layer assignment put nets' crossings between the
# lane channels on M3 and M5 through the lanes. Each such guide goes up to M7, with a stack of guides on M3 to M6
# at its ends in the channels, so that the detailed router takes the crossing over the lane on M7.
# A lifted guide that lands on the column of an M7 supply strap moves sideways to the nearest free column, joined
# to its stacks by M6 guides at both ends: on the top's first routed layout (top-13) one net kept an M7 guide over
# a strap pair across lane 1, and the detailed router left 26 M6 shorts and 11 M7 spacing markers on it.

# Return the x spans of the M7 supply straps that cross any lane, widened by the layer's spacing
proc lane_strap_columns {block lanes} {
    set dbu [$block getDbUnitsPerMicron]
    set space [expr {round(0.1 * $dbu)}]
    set columns {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
                foreach lane $lanes {
                    lassign $lane a b c d
                    if {[$box xMin] < $c && $a < [$box xMax] && [$box yMin] < $d && $b < [$box yMax]} {
                        lappend columns [list [expr {[$box xMin] - $space}] [expr {[$box xMax] + $space}]]
                        break
                    }
                }
            }
        }
    }
    return $columns
}

# Lanes' interiors, one margin inside their edges
proc lane_insides {lanes} {
    set margin 1200
    set inside {}
    foreach lane $lanes {
        lassign $lane x0 y0 x1 y1
        lappend inside [list [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {$x1 - $margin}] [expr {$y1 - $margin}]]
    }
    return $inside
}

# Return the guides that replace one guide: itself, or its lifted M7 guide with the stacks at its ends.
# The second element says what was done: keep, left (across a lane, but not lifted), lifted or moved.
proc lift_guide {x0 y0 x1 y1 layer inside columns} {
    set crosses 0
    foreach box $inside {
        lassign $box a b c d
        if {$x0 < $c && $a < $x1 && $y0 < $d && $b < $y1} {
            set crosses 1
        }
    }
    if {!$crosses || $layer ni {M2 M3 M4 M5 M6}} {
        return [list [list [list $x0 $y0 $x1 $y1 $layer]] keep]
    }
    if {$y1 - $y0 <= $x1 - $x0 || $layer ni {M3 M5}} {
        return [list [list [list $x0 $y0 $x1 $y1 $layer]] left]
    }
    # Find the nearest column, one guide width at a time, that no strap takes
    set cell [expr {$x1 - $x0}]
    set shift 0
    set free 0
    for {set step 0} {$step <= 8 && !$free} {incr step} {
        set tries [list 0]
        if {$step} {
            set tries [list [expr {-$step * $cell}] [expr {$step * $cell}]]
        }
        foreach try $tries {
            set free 1
            foreach column $columns {
                lassign $column left_edge right_edge
                if {$x0 + $try < $right_edge && $left_edge < $x1 + $try} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set shift $try
                break
            }
        }
    }
    set new_x0 [expr {$x0 + $shift}]
    set new_x1 [expr {$x1 + $shift}]
    set out [list [list $new_x0 $y0 $new_x1 $y1 M7]]
    foreach end [list [list $y0 [expr {$y0 + $cell}]] [list [expr {$y1 - $cell}] $y1]] {
        foreach stack {M3 M4 M5 M6} {
            lappend out [list $x0 [lindex $end 0] $x1 [lindex $end 1] $stack]
        }
        if {$shift} {
            lappend out [list [expr {min($x0, $new_x0)}] [lindex $end 0] [expr {max($x1, $new_x1)}] [lindex $end 1] M6]
        }
    }
    return [list $out [expr {$shift ? "moved" : "lifted"}]]
}

# Lift the guides in a guide file (all nets, after a full global route)
proc lift_crossings {lanes guides {columns {}}} {
    set inside [lane_insides $lanes]
    set file [open $guides]
    set lines [split [read $file] \n]
    close $file
    set out {}
    set count [dict create keep 0 left 0 lifted 0 moved 0]
    foreach line $lines {
        if {[llength $line] != 5} {
            lappend out $line
            continue
        }
        lassign [lift_guide {*}$line $inside $columns] replacement what
        dict incr count $what
        lappend out {*}$replacement
    }
    set file [open $guides w]
    puts -nonewline $file [join $out \n]
    close $file
    return [list [expr {[dict get $count lifted] + [dict get $count moved]}] [dict get $count left] [dict get $count moved]]
}

# Lift the guides of some nets in the database (after an incremental global route)
proc lift_net_guides {block lanes columns nets} {
    set inside [lane_insides $lanes]
    set tech [[$block getDataBase] getTech]
    set count [dict create keep 0 left 0 lifted 0 moved 0]
    foreach net $nets {
        set old [$net getGuides]
        set new {}
        set changed 0
        foreach guide $old {
            set box [$guide getBox]
            lassign [lift_guide [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName] $inside $columns] \
                replacement what
            dict incr count $what
            if {$what in {lifted moved}} {
                set changed 1
            }
            lappend new {*}$replacement
        }
        if {!$changed} continue
        foreach guide $old {
            odb::dbGuide_destroy $guide
        }
        foreach guide $new {
            lassign $guide x0 y0 x1 y1 layer_name
            set layer [$tech findLayer $layer_name]
            set rect [odb::Rect]
            $rect init $x0 $y0 $x1 $y1
            odb::dbGuide_create $net $layer $layer $rect 0
        }
    }
    return [list [expr {[dict get $count lifted] + [dict get $count moved]}] [dict get $count left] [dict get $count moved]]
}

# Straighten the nets that the global router led round a lane instead of across it
# On top-25's detailed route, 174 nets were 200 um long or more and over 1.5 times their pins' half-perimeter, nearly
# all two-pin nets between repeaters on opposite sides of a lane, led round its east or west edge on M4 and M5 where
# the straight way across on M7 was about 115 um: among them the input wire of the buffer beside fill pair 0's clock
# gate (243.8 um; 309.8 ps of slew at SS on the final layout). Over the lanes the router sees only M7's tracks, and
# it led these nets round rather than overflow them. On trial 27a, this rule left 8 such nets and that wire 115.8 um.
# A net is straightened when some lane lies between its pins with the pins' median x over it, its guides are over
# 1.3 times as long as the straight way, and every pin's row reaches that x without crossing a lane: its guides
# become its pins' own cells, a stack from each pin up to M6, legs on M4 and M6 in the pin's row to a column at
# the median x, and one M7 guide up that column. A column on an M7 strap, or holding four M7 guides already,
# gives way to the nearest free one.
# Returns the counts of nets straightened and of those left because a pin's row crosses a lane.
proc straighten_crossings {block lanes columns guides} {
    set file [open $guides]
    set lines [split [read $file] \n]
    close $file
    # Entries: name, then the guide lines between ( and )
    set names {}
    set entries [dict create]
    set name ""
    set cell 0
    foreach line $lines {
        if {$line eq "(" || $line eq ""} continue
        if {$line eq ")"} {
            set name ""
            continue
        }
        if {[llength $line] == 5} {
            dict lappend entries $name $line
            if {!$cell} {
                lassign $line x0 y0 x1 y1
                set cell [expr {min($x1 - $x0, $y1 - $y0)}]
                set origin_x [expr {$x0 % $cell}]
                set origin_y [expr {$y0 % $cell}]
            }
            continue
        }
        set name $line
        lappend names $name
        dict set entries $name {}
    }
    if {!$cell} {
        error "no guides in $guides"
    }
    # M7 guides already in each column
    set used [dict create]
    foreach name $names {
        foreach guide [dict get $entries $name] {
            lassign $guide x0 y0 x1 y1 layer
            if {$layer eq "M7" && $y1 - $y0 > $x1 - $x0} {
                dict incr used $x0
            }
        }
    }
    set straightened 0
    set blocked 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        # Each pin's box, and its x and y at the middle of the cell where its guides begin: that of its lowest
        # guide over the box, else the box's middle
        set boxes {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                break
            }
        }
        set pins {}
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            set x [expr {($bx0 + $bx1) / 2}]
            set y [expr {($by0 + $by1) / 2}]
            set lowest 99
            foreach guide [dict get $entries $name] {
                lassign $guide x0 y0 x1 y1 layer
                set level [string range $layer 1 end]
                if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1 && $level < $lowest} {
                    set lowest $level
                    set x [expr {(max($x0, $bx0) + min($x1, $bx1)) / 2}]
                    set y [expr {(max($y0, $by0) + min($y1, $by1)) / 2}]
                }
            }
            lappend pins [list $x $y]
        }
        if {[llength $pins] < 2} continue
        set xs [lsort -integer [lmap pin $pins { lindex $pin 0 }]]
        set ys [lmap pin $pins { lindex $pin 1 }]
        set x_mid [lindex $xs [expr {[llength $xs] / 2}]]
        set y_low [tcl::mathfunc::min {*}$ys]
        set y_high [tcl::mathfunc::max {*}$ys]
        set crosses 0
        foreach lane $lanes {
            lassign $lane a b c d
            if {$y_low < $b && $y_high > $d && $a < $x_mid && $x_mid < $c} {
                set crosses 1
            }
        }
        if {!$crosses} continue
        set straight [expr {$y_high - $y_low}]
        foreach x $xs {
            incr straight [expr {abs($x - $x_mid)}]
        }
        set length 0
        foreach guide [dict get $entries $name] {
            lassign $guide x0 y0 x1 y1 layer
            if {$layer ne "M1"} {
                incr length [expr {max($x1 - $x0, $y1 - $y0) - $cell}]
            }
        }
        if {$length <= 1.3 * $straight} continue
        # Every pin's row must reach the column outside the lanes
        set reach 1
        foreach pin $pins {
            lassign $pin x y
            foreach lane $lanes {
                lassign $lane a b c d
                if {$b < $y && $y < $d && min($x, $x_mid) < $c && $a < max($x, $x_mid)} {
                    set reach 0
                }
            }
        }
        if {!$reach} {
            incr blocked
            continue
        }
        # The column: the median x's cell, or the nearest free one
        set column [expr {$origin_x + (($x_mid - $origin_x) / $cell) * $cell}]
        set chosen ""
        for {set step 0} {$step <= 40 && $chosen eq ""} {incr step} {
            foreach try [expr {$step ? [list [expr {$column - $step * $cell}] [expr {$column + $step * $cell}]] : [list $column]}] {
                set free [expr {![dict exists $used $try] || [dict get $used $try] < 4}]
                foreach span $columns {
                    lassign $span left right
                    if {$try < $right && $left < $try + $cell} {
                        set free 0
                    }
                }
                if {$free} {
                    set chosen $try
                    break
                }
            }
        }
        if {$chosen eq ""} {
            incr blocked
            continue
        }
        dict incr used $chosen
        set row_low [expr {$origin_y + (($y_low - $origin_y) / $cell) * $cell}]
        set row_high [expr {$origin_y + (($y_high - $origin_y) / $cell) * $cell}]
        # The guides over each pin's box keep their part there, one cell round it, for pin access
        set new {}
        foreach guide [dict get $entries $name] {
            lassign $guide x0 y0 x1 y1 layer
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                set cx0 [expr {max($x0, $bx0 - $cell)}]
                set cy0 [expr {max($y0, $by0 - $cell)}]
                set cx1 [expr {min($x1, $bx1 + $cell)}]
                set cy1 [expr {min($y1, $by1 + $cell)}]
                if {$cx0 < $cx1 && $cy0 < $cy1} {
                    lassign [odb_cell_of $cx0 $cy0 $origin_x $origin_y $cell] kx0 ky0
                    lassign [odb_cell_of [expr {$cx1 - 1}] [expr {$cy1 - 1}] $origin_x $origin_y $cell] - - kx1 ky1
                    lappend new [list $kx0 $ky0 $kx1 $ky1 $layer]
                }
            }
        }
        foreach pin $pins {
            lassign $pin x y
            lassign [odb_cell_of $x $y $origin_x $origin_y $cell] px0 py0 px1 py1
            foreach layer {M1 M2 M3 M4 M5 M6} {
                lappend new [list $px0 $py0 $px1 $py1 $layer]
            }
            set left [expr {min($px0, $chosen)}]
            set right [expr {max($px1, $chosen + $cell)}]
            foreach layer {M4 M6} {
                lappend new [list $left $py0 $right $py1 $layer]
            }
            foreach layer {M4 M5 M6 M7} {
                lappend new [list $chosen $py0 [expr {$chosen + $cell}] $py1 $layer]
            }
        }
        lappend new [list $chosen $row_low [expr {$chosen + $cell}] [expr {$row_high + $cell}] M7]
        dict set entries $name [drop_floating_guides [lsort -unique $new] $boxes $cell]
        incr straightened
    }
    set out {}
    foreach name $names {
        lappend out $name "("
        lappend out {*}[dict get $entries $name]
        lappend out ")"
    }
    set file [open $guides w]
    puts $file [join $out \n]
    close $file
    return [list $straightened $blocked]
}

# Drop the guides above M1 that share no cell with a guide one layer below or above and cover no pin's box, until
# none is left: the detailed router stops on such a guide (DRT-0229, split_indices is empty). A part kept for pin
# access one cell beside a pin's box can be one: on top-37, net38094's M5 part one cell east of its pin's cell, whose
# M4 and M6 parts had gone to the straightened legs, stopped the detailed route in its guide processing.
proc drop_floating_guides {guides boxes cell} {
    while 1 {
        set cells [dict create]
        foreach guide $guides {
            lassign $guide x0 y0 x1 y1 layer
            for {set x $x0} {$x < $x1} {incr x $cell} {
                for {set y $y0} {$y < $y1} {incr y $cell} {
                    dict set cells "$layer $x $y" 1
                }
            }
        }
        set kept {}
        foreach guide $guides {
            lassign $guide x0 y0 x1 y1 layer
            set level [string range $layer 1 end]
            set joined [expr {$level <= 1}]
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
                    set joined 1
                }
            }
            for {set x $x0} {$x < $x1 && !$joined} {incr x $cell} {
                for {set y $y0} {$y < $y1 && !$joined} {incr y $cell} {
                    if {[dict exists $cells "M[expr {$level - 1}] $x $y"] || [dict exists $cells "M[expr {$level + 1}] $x $y"]} {
                        set joined 1
                    }
                }
            }
            if {$joined} {
                lappend kept $guide
            }
        }
        if {[llength $kept] == [llength $guides]} {
            return $kept
        }
        set guides $kept
    }
}

# The guide cell that holds a point
proc odb_cell_of {x y origin_x origin_y cell} {
    set x0 [expr {$origin_x + (($x - $origin_x) / $cell) * $cell}]
    set y0 [expr {$origin_y + (($y - $origin_y) / $cell) * $cell}]
    return [list $x0 $y0 [expr {$x0 + $cell}] [expr {$y0 + $cell}]]
}

# Keep a free M7 track on each side of every crossing over a lane, by blocking every other M7 track over each lane
# On top-28's final layout 142 of the 410 nets that cross a lane were over 100 ps at SS. The detailed router packs
# the crossings on neighbouring M7 tracks: net42240 (118 um on M7, BUFx4f) held 32.6 fF, 27.0 fF of it coupled to
# the crossings on its two sides, and took 195.1 ps at its load, where net37640 (115 um, BUFx6f) held 12.8 fF with
# no neighbour and took 46.8 ps. A BUFx16f in place of the BUFx4f gave 127.1 ps, so the neighbours, not the driver,
# set these slews. A non-default rule with three times M7's spacing on the crossing nets (top-32) kept the tracks
# beside them free, but the detailed router then took four times as long: on top-32's global route, the first
# round ran 40% of its work in 10.9 minutes with the rule and in 4.0 without it, seven threads each, side by side.
# An obstruction one track wide on every other M7 track over the lanes leaves the same free track beside each
# crossing, at no cost to the router; the crossings need under a fifth of the M7 tracks over a lane. On top-32's
# global route with the rule taken off and these obstructions in its place, the detailed route ran at top-28's pace
# (first round 1:15 hours of cpu time, against 1:11 for top-28 and 5:21 with the rule) and ended with no marker, and
# 59 of the 413 crossings were over 100 ps at SS at the finish stage, against 44 with the rule and 118 of 410 on
# top-28's layout, which had neither. Tracks under the supply straps are left alone. The obstructions stay in the database, so that each later global route sees
# half of M7's capacity over the lanes. Returns the number of tracks blocked, 0 where they already are.
proc block_alternate_tracks {block lanes} {
    set tech [[$block getDataBase] getTech]
    set layer [$tech findLayer M7]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer} continue
        foreach lane $lanes {
            lassign $lane x0 y0 x1 y1
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] == $y0 && [$box yMax] == $y1} {
                return 0
            }
        }
    }
    set grid [$block findTrackGrid $layer]
    set half [expr {[$layer getWidth] / 2}]
    set space [$layer getSpacing]
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set count 0
    foreach lane $lanes {
        lassign $lane x0 y0 x1 y1
        set index 0
        foreach x [$grid getGridX] {
            if {$x - $half < $x0 || $x + $half > $x1} continue
            incr index
            if {$index % 2} continue
            set clear 1
            foreach strap $straps {
                lassign $strap a b c d
                if {$x - $half - $space < $c && $a < $x + $half + $space && $y0 < $d && $b < $y1} {
                    set clear 0
                    break
                }
            }
            if {!$clear} continue
            odb::dbObstruction_create $block $layer [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
            incr count
        }
    }
    return $count
}
