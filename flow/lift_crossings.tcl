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
