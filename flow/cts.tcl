# Clock tree and repair

source flow/corners.tcl
estimate_parasitics -placement

# Redraw port shapes that stand across the die edge as the pin placer draws them
# A pin placed on the edge's own coordinate is half outside the die, where the router leaves Rect Only markers,
# and moved just inside it has no access point. Each is redrawn 84 nm long and one track wide, from the edge inward.
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set width [$layer getWidth]
            set grid [$block findTrackGrid $layer]
            if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]} {
                set center [expr {([$box yMin] + [$box yMax]) / 2}]
                set track [lindex [lsort -command [list apply {{center a b} {expr {abs($a - $center) - abs($b - $center)}}} $center] [$grid getGridY]] 0]
                if {[$box xMin] < [$die xMin]} {
                    set shape [list [$die xMin] [expr {$track - $width / 2}] [expr {[$die xMin] + 84}] [expr {$track + $width / 2}]]
                } else {
                    set shape [list [expr {[$die xMax] - 84}] [expr {$track - $width / 2}] [$die xMax] [expr {$track + $width / 2}]]
                }
            } elseif {[$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
                set center [expr {([$box xMin] + [$box xMax]) / 2}]
                set track [lindex [lsort -command [list apply {{center a b} {expr {abs($a - $center) - abs($b - $center)}}} $center] [$grid getGridX]] 0]
                if {[$box yMin] < [$die yMin]} {
                    set shape [list [expr {$track - $width / 2}] [$die yMin] [expr {$track + $width / 2}] [expr {[$die yMin] + 84}]]
                } else {
                    set shape [list [expr {$track - $width / 2}] [expr {[$die yMax] - 84}] [expr {$track + $width / 2}] [$die yMax]]
                }
            } else {
                continue
            }
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $layer {*}$shape
            puts "rfe: [$bterm getName] redrawn inside the die at [lmap value $shape { expr {$value / double($dbu)} }]"
        }
    }
}

# Give every constant input a tie cell of its own beside it
# Chain stitching keeps one shared tie cell, which drove 631 pins across the top with a slew of 9.7 ns.
foreach tie {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L} {
    repair_tie_fanout -separation 1 $tie
}
detailed_placement

# Take the SRAM clock pins off their nets
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers.
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
    set pin [$inst findITerm clk]
    lappend srams [list $inst [$pin getNet]]
    $pin disconnect
}
puts "rfe: [llength $srams] SRAM clock pins taken off the tree"

# Build the tree of LVT buffers, with small leaf clusters for a leaf slew well under the limit
# RVT buffers gave 80 ps more insertion and half as much skew again.
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rfe_lane"} {
        lappend lanes $inst
    }
}
# Take the lanes' clk pins off the tree too
# With the lanes on it, the tree builder delayed the register tree by about 250 ps against the lanes' insertion
# delay but left the gated subtrees undelayed: on top-16 the gated registers were clocked up to 230 ps before the
# others at FF, and the closing stage's hold repair strung up to 18 buffers on a shift path between them. Each
# lane is hung on the built tree below, early by its own insertion delay.
set lane_pins {}
foreach lane $lanes {
    set pin [$lane findITerm clk]
    lappend lane_pins [list $lane [$pin getNet]]
    $pin disconnect
}
puts "rfe: [llength $lane_pins] lane clock pins taken off the tree"
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 -repair_clock_nets

# Regroup the registers under the leaf buffers of each subtree by place
# The tree builder's leaf clusters can run far past its diameter: on top-26, clkbuf_3_6__f_u_dispatch.request_clock
# drove seven registers spread over 82.5 um of the west column, and they took up to 165.0 ps of slew at their clock
# pins at TT once routed, against 60 ps. The registers of all leaf buffers that share a grandparent net are cut into
# as many groups by recursive bisection along the longer side, refined by k-means so that a thin tail of registers
# gets leaves of its own, and each group goes to the nearest free leaf buffer, so the depth of each register stays
# as built. Cut into equal counts alone, the request gate's twelve outlying registers stayed on one leaf 88 um long.
proc bisect_sinks {sinks count} {
    if {$count <= 1} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set first [expr {$count / 2}]
    set cut [expr {int(round([llength $sorted] * double($first) / $count))}]
    return [concat [bisect_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [bisect_sinks [lrange $sorted $cut end] [expr {$count - $first}]]]
}
proc kmeans_sinks {sinks groups} {
    set centers {}
    foreach group $groups {
        set count [llength $group]
        lappend centers [list [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / $count}] \
            [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / $count}]]
    }
    for {set round 0} {$round < 20} {incr round} {
        set groups [lrepeat [llength $centers] {}]
        foreach sink $sinks {
            lassign $sink x y
            set best 0
            set best_distance inf
            for {set index 0} {$index < [llength $centers]} {incr index} {
                lassign [lindex $centers $index] center_x center_y
                set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lset groups $best [concat [lindex $groups $best] [list $sink]]
        }
        set moved 0
        for {set index 0} {$index < [llength $centers]} {incr index} {
            set group [lindex $groups $index]
            if {![llength $group]} continue
            set center [list [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / [llength $group]}] \
                [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]]
            if {$center ne [lindex $centers $index]} {
                lset centers $index $center
                set moved 1
            }
        }
        if {!$moved} break
    }
    return $groups
}
proc leaf_sinks {inst} {
    set sinks {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match clkload* [$load getName]]} continue
        if {![regexp {^(SDFH|DFF)} [[$load getMaster] getName]]} {
            return ""
        }
        set box [$load getBBox]
        lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    return $sinks
}
proc sinks_span {sinks} {
    if {![llength $sinks]} {
        return 0
    }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set subtrees [dict create]
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [$inst findITerm Y] eq "NULL"} continue
    if {[[$inst findITerm Y] getNet] eq "NULL" || [leaf_sinks $inst] eq ""} continue
    set parent [[$inst findITerm A] getNet]
    if {$parent eq "NULL"} continue
    set grandparent $parent
    foreach iterm [$parent getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
            set above [[[$iterm getInst] findITerm A] getNet]
            if {$above ne "NULL"} {
                set grandparent $above
            }
        }
    }
    dict lappend subtrees [$grandparent getName] $inst
}
set regrouped 0
set moved_sinks 0
set worst_before 0
set worst_after 0
dict for {name leaves} $subtrees {
    if {[llength $leaves] < 2} continue
    set sinks {}
    set before 0
    foreach leaf $leaves {
        set own [leaf_sinks $leaf]
        set before [expr {max($before, [sinks_span $own])}]
        set sinks [concat $sinks $own]
    }
    set groups [kmeans_sinks $sinks [bisect_sinks $sinks [llength $leaves]]]
    set after 0
    foreach group $groups {
        set after [expr {max($after, [sinks_span $group])}]
    }
    set worst_before [expr {max($worst_before, $before)}]
    if {$after >= $before} {
        set worst_after [expr {max($worst_after, $before)}]
        continue
    }
    set worst_after [expr {max($worst_after, $after)}]

    # Give each group the nearest free leaf buffer, closest pairs first
    set pairs {}
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set group [lindex $groups $index]
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / max(1, [llength $group])}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / max(1, [llength $group])}]
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            lappend pairs [list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $index $leaf]
        }
    }
    set taken_groups {}
    set taken_leaves {}
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance index leaf
        if {$index in $taken_groups || $leaf in $taken_leaves} continue
        lappend taken_groups $index
        lappend taken_leaves $leaf
        set net [[$leaf findITerm Y] getNet]
        foreach sink [lindex $groups $index] {
            set iterm [lindex $sink 2]
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
                incr moved_sinks
            }
        }
    }
    incr regrouped
}
puts "rfe: $regrouped subtrees regrouped, $moved_sinks registers moved to another leaf buffer, widest leaf cluster\
    [format %.1f [expr {$worst_before / double($dbu)}]] um before and [format %.1f [expr {$worst_after / double($dbu)}]] um after"

# Give a lone register far from its leaf buffer to the nearest leaf buffer at the same depth of the same tree
# The regrouping above gives a thin tail of registers a leaf of its own, and the leaf that is left for it may stand
# far away: on top-33's tree clkbuf_leaf_106_clk_regs drove one register 90 um from it (65.7 ps at its clock pin
# at the tree stage and 124.0 ps at global route). Moving that leaf toward it instead put the long wire on the net
# above, at a BUFx24 leaf input (115.8 ps at the tree stage). The emptied leaf buffer is removed.
proc tree_depth {inst} {
    set depth 0
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL" && $depth < 40} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
            return [list $depth [$net getName]]
        }
        incr depth
        set net [[$driver findITerm A] getNet]
    }
    return [list $depth ""]
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [$inst findITerm Y] eq "NULL" || [$inst findITerm A] eq "NULL"} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend registers $iterm
        } else {
            incr others
        }
    }
    if {[llength $registers] && !$others} {
        lappend leaves [list $inst $registers [tree_depth $inst]]
    }
}
set lone 0
foreach leaf $leaves {
    lassign $leaf inst registers depth
    if {[llength $registers] != 1 || ![llength $lanes]} continue
    set register [lindex $registers 0]
    lassign [$register getAvgXY] found x y
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance <= 30 * $dbu} continue
    set best ""
    set best_distance $distance
    foreach other $leaves {
        lassign $other other_inst other_registers other_depth
        if {$other_inst eq $inst || $other_depth ne $depth || [llength $other_registers] < 2} continue
        lassign [$other_inst getLocation] other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_distance < $best_distance / 2} {
            set best $other_inst
            set best_distance $other_distance
        }
    }
    if {$best eq ""} continue
    $register disconnect
    $register connect [[$best findITerm Y] getNet]
    set empty [[$inst findITerm Y] getNet]
    puts "rfe: [[$register getInst] getName] from [$inst getName] ([format %.1f [expr {$distance / double($dbu)}]] um) to\
        [$best getName] ([format %.1f [expr {$best_distance / double($dbu)}]] um), depth [lindex $depth 0]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $empty
    incr lone
}
puts "rfe: $lone lone registers given to a nearer leaf buffer"

# Move each buffer that drives registers up to 15 um toward the middle of its registers
# The tree builder leaves leaf buffers at the branch points, up to 40 um from scattered registers under a gate,
# and those long leaf wires gave 121 ps of slew at global route. Moved all the way, the worst was 71 ps, but two
# leaf buffers then stood 55 um from their driver, and the routed trunk reached 114 ps at their inputs.
# At a level with lanes a leaf buffer may go 60 um, since the buffers above it follow it below: in a trial with lanes
# 1 and 2's edge-store banks facing west, the tree builder left the leaf buffers under fill pair 0's clock gate in
# the strip beside lane 1's bank, up to 100 um from their registers in the channel south of lane 1 (180.9 ps at SS
# at the tree stage); moved up to 60 um, the worst of those nets had 59.8 ps.
set moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || ![string match SDFH* [[[$load getInst] getMaster] getName]]} continue
        set box [[$load getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$inst getLocation] buffer_x buffer_y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$distance > 10 * $dbu} {
        set step [expr {min(1.0, ([llength $lanes] ? 60.0 : 15.0) * $dbu / $distance)}]
        $inst setLocation [expr {int($buffer_x + $step * ($x - $buffer_x))}] [expr {int($buffer_y + $step * ($y - $buffer_y))}]
        incr moved
    }
}
puts "rfe: $moved leaf buffers moved toward their registers"

# Move each buffer that drives other tree buffers up to 60 um toward the middle of their box
# The tree builder leaves such buffers at its branch points. On top-17, clkbuf_3_3_0_clk_regs stood at the south
# end of its 20 leaf buffers, which spread 75 um north along the west column, and the routed net had 2.6 kohm up
# to the far ones: 286.6 ps of slew at their inputs at SS, where the placement estimate had it under 55 ps.
# The tree builder's own delay buffers (delaybuf*) count among the tree buffers, and a buffer may go 60 um: in a
# trial with lanes 1 and 2's edge-store banks facing west, clkbuf_2_0__f_clk stood in the strip east of lane 2's
# bank, 73 um from the middle of its 14 leaf buffers west of it, and was passed over for a delay buffer among its
# loads (244.5 ps at SS at the tree stage); moved, its net had 91.2 ps. The lane's tree had the same fault on
# lane-11: clkbuf_3_4_0_clk_regs stood at the east end of its ten leaf buffers, 55 um from the far ones, and their
# inputs took 96.9 ps at SS once routed, against revision B's 75 ps.
# A buffer that a clock gate drives stays beside the gate, whose ICGx1 drives no long wire: moved, the root of a
# gated subtree in the lane trial of top-27's flow stood away from its gate, and the gate's output took 110.6 ps at
# SS once routed.
set lifted 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set gated 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gated 1
        }
    }
    if {$gated} continue
    set xs {}
    set ys {}
    set others 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        # The tree builder's dummy loads (clkload*) stand beside their driver and drive nothing, so they are passed
        # over: on top-20 one of them kept clkbuf_4_9__f_clk_regs at (34.4, 372.9) um, up to 99 um from its eight
        # leaf buffers, whose inputs reached 149.2 ps at SS once routed.
        if {[string match clkload* [[$load getInst] getName]]} continue
        if {![regexp {^(clkbuf|delaybuf)_} [[$load getInst] getName]]} {
            incr others
            continue
        }
        set box [[$load getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$others || [llength $xs] < 2} continue
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [$inst getLocation] buffer_x buffer_y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$distance > 5 * $dbu} {
        set step [expr {min(1.0, 60.0 * $dbu / $distance)}]
        $inst setLocation [expr {int($buffer_x + $step * ($x - $buffer_x))}] [expr {int($buffer_y + $step * ($y - $buffer_y))}]
        incr lifted
    }
}
puts "rfe: $lifted tree buffers moved toward the middle of their loads"

# At a level with lanes, split the wire to each clock gate that stands over 50 um from its tree driver, through a
# BUFx12f half way
# The tree builder hung the fill stage's lane gates on nets of its delay buffers 117 and 119 um away (top-20):
# 308.3 and 285.5 ps of slew at their clock pins at SS once routed, against the constraints' 100 ps.
set gate_splits 0
foreach inst [expr {[llength $lanes] ? [$block getInsts] : {}}] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$pin getAvgXY] found x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance <= 50.0} continue
    set location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]]
    insert_buffer -load_pins [get_pins "[$inst getName]/CLK"] -buffer_cell BUFx12f_ASAP7_75t_L \
        -buffer_name clkbuf_gate_[incr gate_splits] -location $location
    puts "rfe: [$inst getName] [format %.1f $distance] um from [[$driver getInst] getName], wire split at $location"
}

# At a level with lanes, do the same for each register that the tree builder hung on a net of tree buffers, over
# 50 um from the net's driver
# Such a register stands one buffer shallower than the registers under its sibling leaf buffers, and its branch
# loads the whole net: on top-28's tree, clkbuf_4_15__f_clk_regs drove eight leaf buffers and an SRAM's buffer in
# the west column and lane_fill_valid[0] 150 um east of it, and the placement estimate gave 260.2 ps at that
# register's clock pin and up to 240.2 ps at the leaf buffers' inputs (top-27: lane_fill_valid[1] at 71.6 ps at TT
# once routed, over the register limit of 60 ps). The buffer half way cuts the wire and puts the register at the
# depth of its siblings' registers.
set register_splits 0
foreach inst [expr {[llength $lanes] ? [$block getInsts] : {}}] {
    if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]] || [$inst findITerm Y] eq "NULL"} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^(clkbuf|delaybuf)_} [$load getName]]} {
            incr buffers
        } elseif {[regexp {^(SDFH|DFF)} [[$load getMaster] getName]]} {
            lappend registers $iterm
        }
    }
    if {!$buffers} continue
    lassign [[$inst findITerm Y] getAvgXY] found driver_x driver_y
    foreach iterm $registers {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
        if {$distance <= 50.0} continue
        set location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]]
        set name [[$iterm getInst] getName]
        insert_buffer -load_pins [get_pins "$name/[[$iterm getMTerm] getName]"] -buffer_cell BUFx12f_ASAP7_75t_L \
            -buffer_name clkbuf_register_[incr register_splits] -location $location
        puts "rfe: $name [format %.1f $distance] um from [$inst getName], on a net of $buffers tree buffers,\
            wire split at $location"
    }
}
detailed_placement

# Hang each SRAM on the net above the nearest leaf buffer, through a buffer of its own
# The SRAM then sits at the depth of the registers, and its 25 fF stays off the leaf nets.
proc leaf_buffers {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend leaves {*}[leaf_buffers $output]
        foreach load [$output getITerms] {
            if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                lappend leaves $inst
                break
            }
        }
    }
    return $leaves
}
set index 0
foreach entry $srams {
    lassign $entry sram root
    set pin [$sram findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach buffer [leaf_buffers $root] {
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $buffer]
        }
    }
    set leaf [lindex $best 1]
    set parent [[$leaf findITerm A] getNet]
    $pin connect $parent
    set name clkbuf_sram_[incr index]
    set outline [$sram getBBox]
    if {$x < ([$outline xMin] + [$outline xMax]) / 2} {
        set buffer_x [expr {[$outline xMin] / double($dbu) - 2.0}]
    } else {
        set buffer_x [expr {[$outline xMax] / double($dbu) + 2.0}]
    }
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins "[$sram getName]/clk"] -buffer_name $name \
        -location [list $buffer_x [expr {$y / double($dbu)}]]
    puts "rfe: [$sram getName] on $name from [$parent getName], beside [$leaf getName]"
}

# Hang each lane's clk pin on the clock root through a trunk of its own, a BUFx16f every 60 um from the port
# to a BUFx8 beside the pin; the pin is delayed to its target below. Tapped at the tree's first level (trial on
# top-16's placement), the lanes' pins arrived 20 to 122 ps after their targets at SS.
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {[$clock_box xMax] / double($dbu)}]
set port_y [expr {[$clock_box yMin] / double($dbu)}]
foreach entry $lane_pins {
    lassign $entry lane root
    set name [$lane getName]
    set pin [$lane findITerm clk]
    set box [$pin getBBox]
    set pin_x [expr {[$box xMin] / double($dbu) - 2.0}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    $pin connect $root
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $name/clk] -buffer_name clkbuf_lane_$name \
        -location [list $pin_x $pin_y]
    set load [lindex [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/clk]] \
        -filter "direction == output"]] -filter "direction == input"] 0]
    set steps [expr {int((abs($pin_x - $port_x) + abs($pin_y - $port_y)) / 60.0)}]
    for {set step $steps} {$step >= 1} {incr step -1} {
        set fraction [expr {$step / double($steps + 1)}]
        insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $load -buffer_name clkbuf_lane_${name}_$step \
            -location [list [expr {$port_x + $fraction * ($pin_x - $port_x)}] [expr {$port_y + $fraction * ($pin_y - $port_y)}]]
        set load [lindex [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] \
            -filter "direction == output"]] -filter "direction == input"] 0]
    }
    puts "rfe: $name clk on [$root getName] through $steps repeaters"
}

# Drive each clock port's wire to its root from a buffer beside the pin
# The constraints' driving cell would otherwise drive that wire, with a slew over the limit at the root.
foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    insert_buffer -net $port -buffer_cell BUFx16f_ASAP7_75t_L -buffer_name clkbuf_port_$port \
        -location [list [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMin] / double($dbu)}]]
}

# Legalize the tree's buffers
estimate_parasitics -placement
detailed_placement

# Size up each tree buffer whose net has an input over 55 ps at the slow corner, estimated from placement (a level without lanes)
# Revision B holds every pin to 75 ps at the slow corner and freezes the tree, so revision A's tree must meet it.
# On the lane rebuilt at depth 6, the nets between the tree's third level and the BUFx8 leaf buffers reached
# 99 to 114 ps when routed.
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc clock_net_slew {net_name} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
# A net whose driver is already the largest gives its farther half of the loads to a BUFx12f at their middle.
# One third-level net drove twelve leaf and SRAM buffers at 92 ps from a BUFx24, and 134 ps at global route.
set resized 0
set split 0
for {set round 0} {$round < ([llength $lanes] ? 0 : 8)} {incr round} {
    estimate_parasitics -placement
    set changed 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set size [lsearch -exact $clock_sizes [[$inst getMaster] getName]]
        if {$size < 0} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [clock_net_slew [$net getName]] <= 55.0} continue
        if {$size < [llength $clock_sizes] - 1} {
            replace_cell [get_cells [$inst getName]] [lindex $clock_sizes [expr {$size + 1}]]
            incr resized
            incr changed
            continue
        }
        # Nets are split only in a round without resizing, and the parasitics are estimated after each split.
        if {$changed} continue
        lassign [$inst getLocation] driver_x driver_y
        set loads {}
        foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
        }
        if {[llength $loads] < 2} continue
        set far [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / double([llength $far]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / double([llength $far]) / $dbu}]
        # A single far load gets its buffer half way along the wire. Put at the load itself, the buffer left the
        # driver's wire as long as before, and the next round split it again: in the lane trial of top-27's flow the
        # port buffer's 107 um wire to clkbuf_0_clk got five BUFx12f stacked beside clkbuf_0_clk, 82 ps more
        # insertion on that branch alone (tree-stage hold -136.9 ps, where lane-11 had -56.2 ps) and the mean
        # register latency rose from 242.5 to 311.7 ps at SS on the placement estimate.
        if {[llength $far] == 1} {
            set x [expr {($x + $driver_x / double($dbu)) / 2.0}]
            set y [expr {($y + $driver_y / double($dbu)) / 2.0}]
        }
        set pins [lmap load $far { lindex $load 3 }]
        insert_buffer -load_pins $pins -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name clkbuf_split_$split -location [list $x $y]
        incr split
        incr changed
        estimate_parasitics -placement
    }
    if {$changed == 0} break
}
puts "rfe: $split clock nets split"

# At a level that holds lanes, the tree is sized by depth: all tree buffers at one depth below the same clock port
# step up together while any of their nets is over 55 ps, so that the branches stay balanced.
# Sizing net by net there moved registers 173 ps away from the mean latency (setup -132.5 ps), and the tree
# builder's own buffering every 60 um left leaf nets at 128 ps.
proc tree_position {inst} {
    global tree_position_cache
    set name [$inst getName]
    if {[info exists tree_position_cache($name)]} {
        return $tree_position_cache($name)
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
    }
    set position [list "" 0]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set net [$input getNet]
        set position [list [$net getName] 1]
        foreach bterm [$net getBTerms] {
            set position [list [$bterm getName] 1]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
                lassign [tree_position $driver] root depth
                set position [list $root [expr {$depth + 1}]]
            }
        }
    }
    set tree_position_cache($name) $position
    return $position
}
for {set round 0} {$round < ([llength $lanes] ? 6 : 0)} {incr round} {
    estimate_parasitics -placement
    array unset tree_position_cache
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        if {[lsearch -exact $clock_sizes [[$inst getMaster] getName]] < 0} continue
        dict lappend groups [tree_position $inst] $inst
    }
    set changed 0
    dict for {position insts} $groups {
        set over 0
        set size 0
        foreach inst $insts {
            set size [expr {max($size, [lsearch -exact $clock_sizes [[$inst getMaster] getName]])}]
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && [clock_net_slew [$net getName]] > 55.0} {
                set over 1
            }
        }
        if {!$over || $size == [llength $clock_sizes] - 1} continue
        foreach inst $insts {
            replace_cell [get_cells [$inst getName]] [lindex $clock_sizes [expr {$size + 1}]]
            incr resized
        }
        incr changed
    }
    if {$changed == 0} break
}
estimate_parasitics -placement
set over {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [clock_net_slew [$net getName]] > 55.0} {
        lappend over "[$net getName] [format %.1f [clock_net_slew [$net getName]]]"
    }
}
puts "rfe: $resized tree buffers sized up, [llength $over] clock nets still over 55 ps: [join $over {, }]"

# At a level with lanes, a net of register and gate clock pins that is still over 55 ps behind the largest buffer
# gives its far clock pins to a BUFx12f at their middle; those registers then arrive one buffer later, which the
# gate and port balancing below takes into account.
# On top-30's tree stage the lite_clk net clknet_3_6__leaf_lite_clk took 88.2 ps from a BUFx24 at eleven AXI4-Lite
# registers against the die's south edge, 80 um from it, while no other register clock pin was over 40.1 ps
# (top-28's tree: 56.8 ps at most).
set leaf_splits 0
if {[llength $lanes]} {
    estimate_parasitics -placement
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne [lindex $clock_sizes end]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [clock_net_slew [$net getName]] <= 55.0} continue
        # Clock pins, and the tree builder's dummy loads (clkload), only
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] ne "CLK" && ![string match clkload* [[$iterm getInst] getName]]} {
                set leaf 0
            }
        }
        if {!$leaf} continue
        lassign [$inst getLocation] driver_x driver_y
        set loads {}
        foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
        }
        if {[llength $loads] < 2} continue
        # The clock pins farther than half the farthest one's distance: on that net every register stood 78 to 88 um
        # from the driver and the dummy load 44 um, so the farther half of the pins by count left the near half as
        # far as before (82.2 ps)
        set reach [tcl::mathfunc::max {*}[lmap load $loads { lindex $load 0 }]]
        set far {}
        foreach load $loads {
            if {[lindex $load 0] > 0.5 * $reach && [get_name [lindex $load 3]] eq "CLK"} {
                lappend far $load
            }
        }
        if {![llength $far]} continue
        set x [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / double([llength $far]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / double([llength $far]) / $dbu}]
        set before [clock_net_slew [$net getName]]
        insert_buffer -load_pins [lmap load $far { lindex $load 3 }] -buffer_cell BUFx12f_ASAP7_75t_L \
            -buffer_name clkbuf_leafsplit_$leaf_splits -location [list $x $y]
        incr leaf_splits
        estimate_parasitics -placement
        puts "rfe: [$net getName] split, [llength $far] of [llength $loads] clock pins to clkbuf_leafsplit_[expr {$leaf_splits - 1}],\
            [format %.1f $before] ps before, [format %.1f [clock_net_slew [$net getName]]] ps after"
    }
}
puts "rfe: $leaf_splits register clock nets split at the largest driver"
detailed_placement
estimate_parasitics -placement
report_cts

# Take the port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(RFE_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners tree

proc mean_latency {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / max(1, [llength $pins])}]
}

# Delay each early clock gate's subtree toward the mean register latency, at a level with lanes
# The tree builder balances gated against free branches coarsely. On top-27's tree the registers behind 117 of its
# 168 clock gates arrived 24 to 59 ps before the mean of 541.5 ps at SS (placement estimate), and top-26's worst
# setup path, from lane 0's edge-store column into the AXI4 master's record_row, lost 85 ps to its early capture
# clock. A BUFx4 goes in front of each such gate's clock pin, round by round, until its registers are no more than
# 10 ps early. Late subtrees (up to 79 ps, the edge-store tags beside lane 0) are left as built.
proc gate_above {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 16 && $iterm ne "NULL"} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} break
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return $driver
        }
        set iterm [$driver findITerm A]
    }
    return ""
}
if {[llength $lanes]} {
    set register_pins [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]
    set target [mean_latency $register_pins]
    set gated [dict create]
    foreach pin $register_pins {
        set gate [gate_above [[sta::sta_to_db_pin $pin] getInst]]
        if {$gate ne ""} {
            dict lappend gated [$gate getName] $pin
        }
    }
    set delays 0
    for {set round 0} {$round < 6} {incr round} {
        set early 0
        dict for {name pins} $gated {
            if {[mean_latency $pins] >= $target - 10.0} continue
            set gate [$block findInst $name]
            lassign [$gate getLocation] x y
            insert_buffer -load_pins [get_pins "$name/CLK"] \
                -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clkdelay_gate_$delays \
                -location [list [expr {$x / double($dbu) - 1.0}] [expr {$y / double($dbu)}]]
            incr delays
            incr early
        }
        if {!$early} break
        estimate_parasitics -placement
    }
    set spread {}
    dict for {name pins} $gated {
        lappend spread [expr {[mean_latency $pins] - $target}]
    }
    puts "rfe: $delays delay buffers before [dict size $gated] clock gates' clock pins, gated subtrees from\
        [format %.1f [tcl::mathfunc::min {*}$spread]] to [format %.1f [tcl::mathfunc::max {*}$spread]] ps about the\
        mean of [format %.1f $target] ps"
    detailed_placement
    estimate_parasitics -placement
}

# Deliver clk to each lane's pin early by the lane's mean register latency, so that the lanes' registers see the
# top's mean clk latency, from which both levels' port budgets count
# The tree builder left the lanes' pins 400 ps ahead of the top's registers, 75 ps more than the lane's own
# insertion, and the top's paths into the lanes missed setup by up to 38.9 ps (first run against the lane's
# final views).
if {[llength $lanes]} {
    set file [open build/rfe_lane/views/rfe_lane_slow_latency.txt]
    set lane_latency [string trim [read $file]]
    close $file
    set top_pins [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]
    set target [expr {[mean_latency $top_pins] - $lane_latency}]
    # A lane whose trunk reaches its pin after the target delays the top's own trees instead, through buffers
    # between the clk port's buffer and their roots, until no lane is more than 5 ps late
    # On top-18 the register tree's mean fell to 470.6 ps and lane 0's four-repeater trunk arrived 55.4 ps after
    # its target: its outputs into the AXI4 master then missed setup by up to 182.1 ps at SS after routing.
    set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets clk] -filter "direction == input"]]
    set root [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]
    set own_roots [get_pins -of_objects $root -filter "direction == input"]
    set own_roots [lsearch -all -inline -not -glob [lmap pin $own_roots { get_full_name $pin }] clkbuf_lane_*]
    if {![llength $own_roots]} {
        error "no tree root below the clk port's buffer besides the lanes' trunks"
    }
    set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set delayed 0
    while {$delayed < 12} {
        set late 0.0
        foreach lane $lanes {
            set late [expr {max($late, [get_property [get_pins [$lane getName]/clk] arrival_max_rise] - $target)}]
        }
        if {$late <= 5.0} break
        insert_buffer -load_pins [get_pins $own_roots] -buffer_cell BUFx8_ASAP7_75t_L -buffer_name clkdelay_top_$delayed \
            -location [list [expr {[$box xMax] / double($dbu) + 4.0 + $delayed}] [expr {[$box yMin] / double($dbu) - 3.0}]]
        incr delayed
        estimate_parasitics -placement
        set target [expr {[mean_latency $top_pins] - $lane_latency}]
    }
    puts "rfe: top's own trees delayed by $delayed buffers, lanes' target [format %.1f $target] ps"
    foreach lane $lanes {
        set name [$lane getName]
        set pin [get_pins $name/clk]
        set box [[$lane findITerm clk] getBBox]
        set added 0
        set before [get_property $pin arrival_max_rise]
        while {[get_property $pin arrival_max_rise] < $target - 5.0 && $added < 12} {
            set before [get_property $pin arrival_max_rise]
            insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clkdelay_${name}_$added \
                -location [list [expr {[$box xMin] / double($dbu) - 2.0 - $added}] [expr {[$box yMin] / double($dbu)}]]
            incr added
            estimate_parasitics -placement
        }
        # The last buffer comes out again where the pin was nearer its target without it
        # Each BUFx4 adds about 20 ps, and on top-20 and top-21 the last one left lanes 0 and 2 up to 22.7 ps late,
        # into the AXI4 master's miss registers (-115.0 ps at SS before the tree stage's repair on top-21).
        set after [get_property $pin arrival_max_rise]
        if {$added && $after - $target > $target - $before} {
            incr added -1
            # insert_buffer appends a number to the name that it is given, so the buffer is found as the pin's driver.
            set lane_iterm [$lane findITerm clk]
            set output [$lane_iterm getNet]
            set buffer ""
            foreach iterm [$output getITerms] {
                if {[$iterm isOutputSignal]} {
                    set buffer [$iterm getInst]
                }
            }
            if {$buffer eq "" || ![string match clkdelay_${name}_$added* [$buffer getName]]} {
                error "$name clk is not driven by its last delay buffer"
            }
            set input [[$buffer findITerm A] getNet]
            $lane_iterm disconnect
            $lane_iterm connect $input
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            estimate_parasitics -placement
        }
        puts "rfe: $name clk delayed by $added buffers to [format %.1f [get_property $pin arrival_max_rise]] ps, target [format %.1f $target] ps (top registers [format %.1f [mean_latency $top_pins]] ps, lane $lane_latency ps)"
    }
    detailed_placement
    estimate_parasitics -placement
}

# Delay lite_clk to the mean clk latency of the registers that it exchanges data with
# The tree builder times each clock alone, and the crossings are timed as synchronous.
if {[llength [get_clocks -quiet lite_clk]]} {
    set partners {}
    foreach path_end [find_timing_paths -from [get_clocks lite_clk] -to [get_clocks clk] -group_path_count 100000 -endpoint_path_count 1] {
        lappend partners [get_property $path_end endpoint_clock_pin]
    }
    foreach path_end [find_timing_paths -from [get_clocks clk] -to [get_clocks lite_clk] -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_property $path_end startpoint]
        if {[get_property $start direction] eq "input"} continue
        lappend partners [get_pins -of_objects [get_cells -of_objects $start] -filter "name == CLK"]
    }
    set lite_pins [all_registers -clock lite_clk -clock_pins]
    set target [mean_latency $partners]
    set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets lite_clk] -filter "direction == input"]]
    set net [get_full_name [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]]
    set box [[lindex [[$block findBTerm lite_clk] getBPins] 0] getBBox]
    set added 0
    while {[mean_latency $lite_pins] < $target - 10.0 && $added < 40} {
        insert_buffer -net $net -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clkdelay_lite_clk_$added \
            -location [list [expr {[$box xMax] / double($dbu) + 3.0}] [expr {[$box yMin] / double($dbu)}]]
        incr added
        estimate_parasitics -placement
    }
    puts "rfe: lite_clk delayed by $added buffers to [format %.1f [mean_latency $lite_pins]] ps, clk partners [format %.1f $target] ps ([llength $partners] registers)"
    detailed_placement
    estimate_parasitics -placement
}

# Hold the tree's cells, the clock gates and the registers where they stand
# Legalizing the repair's buffers around them moved the tree and took 10.8 ps of fast-corner hold away.
foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]] || [regexp {^(clkbuf|delaybuf|clkload|clkdelay)} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Repair slew and capacitance, then setup, then hold at both corners
# Hold gets a margin over the 5 ps of uncertainty, since the top and flat timing read these paths as well.
# Setup repair keeps the slew repair's buffers: removing them left nets of 54 loads at 119 ps (depth 6 lane).
# Slew is repaired once more after hold, whose buffers load the nets again.
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(RFE_HOLD_MARGIN) -max_buffer_percent 20
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
source flow/mirror.tcl
optimize_mirroring_apart
check_placement -verbose
estimate_parasitics -placement
report_corners cts

connect_supplies
write_db $::env(RFE_OUTPUT)
