# Register tree balance

# The tree builder balances its branches on the placement estimate, and the global route then leads some long
# branch nets round macros and through crowded strips. On top-34 the north-west registers arrived 39 ps after the
# south at the tree stage (590.1 against 551.2 ps at SS) and up to 160 ps after the mean at global route, and the
# sign-off run's worst setup path was launched 134 ps after the port registers' mean. Each early branch gets
# delay buffers ahead of its root, from the registers up, until its mean is within clock_balance_tolerance of its
# latest sibling's; the lanes' pins and lite_clk then follow the new mean, as the tree stage delivered them, timed
# with the new buffers in place and the old nets' estimate.
# The branches are judged once, on the estimate of a full global route, and the buffers go in through the
# database, untimed, for one more full global route. insert_buffer routes its dirty nets at once, which took over a
# minute a buffer among the top's congested nets, and the estimate refused to run inside an incremental route
# there (EST-0005).

set clock_balance_tolerance 10.0
# A branch with fewer clock sinks than this is not delayed on its own, only with its parent
# With 24, the branches of the top's 23-level tree were delayed at every level, the mean moved 237 ps and the lanes
# took up to 20 buffers each.
set clock_balance_min_sinks 100

proc cb_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Tree node input and output: a buffer's A and Y, a clock gate's CLK and GCLK
proc cb_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return [$inst findITerm CLK]
    }
    if {[string match BUF* $master] || [string match INV* $master]} {
        return [$inst findITerm A]
    }
    return "NULL"
}
proc cb_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return [$inst findITerm GCLK]
    }
    if {[string match BUF* $master] || [string match INV* $master]} {
        return [$inst findITerm Y]
    }
    return "NULL"
}

# Walk the tree below a net: children of each node, clock sinks of each subtree
# A sink is a register's or an SRAM's clock pin; the lanes' pins and their trunks are left to the delivery below.
proc cb_walk {net parent} {
    global cb_children cb_sinks
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {[string match fakeram* [$master getName]]} {
                lappend sinks $iterm
            }
            continue
        }
        if {[regexp {^(SDFH|DFF)} [$master getName]]} {
            lappend sinks $iterm
            continue
        }
        if {[string match clkbuf_lane_* $name] || [string match clkdelay_u_lane* $name]} continue
        set output [cb_output $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [cb_input $inst] ne $iterm} continue
        lappend cb_children($parent) $name
        set below [cb_walk [$output getNet] $name]
        set cb_sinks($name) $below
        lappend sinks {*}$below
    }
    return $sinks
}

# The timing pin of a database pin, found by its full name, which must match exactly one pin
proc cb_sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
        error "clock balance: $name matches [llength $pins] timing pins"
    }
    return $pins
}

# Height of each node above its sinks, so that branches are balanced from the sinks up
# Put a buffer ahead of a clock pin, or ahead of every load of a net, without timing or routing it
proc cb_insert {block loads net name x y} {
    set dbu [$block getDefUnits]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block ${name}_net]
    if {$buffer eq "NULL" || $output eq "NULL"} {
        error "clock balance: $name already exists"
    }
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc cb_height {name} {
    global cb_children cb_height
    set height 0
    if {[info exists cb_children($name)]} {
        foreach child $cb_children($name) {
            set height [expr {max($height, [cb_height $child] + 1)}]
        }
    }
    set cb_height($name) $height
    return $height
}

# One pass: plan a delay for each early branch from the sinks up, then insert buffers for it
# A branch's planned mean counts the delays planned below it, so that a parent's siblings are compared as they
# will be once its own early branches are delayed.
proc cb_pass {block root_net step} {
    global cb_children cb_sinks cb_height clock_balance_tolerance clock_balance_min_sinks cb_inserted
    array unset cb_children
    array unset cb_sinks
    array unset cb_height
    set all [cb_walk $root_net ROOT]
    cb_height ROOT
    # Each sink's arrival and its chain of tree nodes up to the root
    array unset parent_of
    foreach parent [array names cb_children] {
        foreach child $cb_children($parent) {
            set parent_of($child) $parent
        }
    }
    array unset arrival
    foreach child [array names cb_sinks] {
        foreach iterm $cb_sinks($child) {
            set key [[$iterm getInst] getName]
            if {![info exists arrival($key)]} {
                set arrival($key) [get_property [cb_sta_pin $iterm] arrival_max_rise]
            }
        }
    }
    array unset planned
    set parents [lsort -command {apply {{a b} {
        global cb_height
        expr {$cb_height($a) - $cb_height($b)}
    }}} [array names cb_children]]
    foreach parent $parents {
        set children $cb_children($parent)
        if {[llength $children] < 2} continue
        set means {}
        foreach child $children {
            set total 0.0
            foreach iterm $cb_sinks($child) {
                # Delays planned on the sink's branches up to and including this child
                set delay 0.0
                set node [cb_sink_node $iterm]
                while {$node ne "" && $node ne $parent} {
                    if {[info exists planned($node)]} {
                        set delay [expr {$delay + $planned($node)}]
                    }
                    set node [expr {[info exists parent_of($node)] ? $parent_of($node) : ""}]
                }
                set total [expr {$total + $arrival([[$iterm getInst] getName]) + $delay}]
            }
            lappend means [expr {$total / max(1, [llength $cb_sinks($child)])}]
        }
        set latest [tcl::mathfunc::max {*}$means]
        foreach child $children mean $means {
            if {[llength $cb_sinks($child)] < $clock_balance_min_sinks} continue
            if {$mean >= $latest - $clock_balance_tolerance} continue
            set planned($child) [expr {([info exists planned($child)] ? $planned($child) : 0.0) + $latest - $mean}]
        }
    }
    # Mean shift of all sinks, for the report
    set shift 0.0
    foreach iterm $all {
        set node [cb_sink_node $iterm]
        while {$node ne ""} {
            if {[info exists planned($node)]} {
                set shift [expr {$shift + $step * round($planned($node) / $step)}]
            }
            set node [expr {[info exists parent_of($node)] ? $parent_of($node) : ""}]
        }
    }
    set ::cb_shift [expr {$shift / max(1, [llength $all])}]

    set dbu [$block getDefUnits]
    set added 0
    foreach child [array names planned] {
        set count [expr {int(round($planned($child) / $step))}]
        set inst [$block findInst $child]
        set pin [cb_input $inst]
        lassign [$inst getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            cb_insert $block [list $pin] [$pin getNet] clkbalance_$cb_inserted \
                [expr {$x / double($dbu) - 1.0}] [expr {$y / double($dbu)}]
            incr cb_inserted
            incr added
        }
    }
    return $added
}

# The tree node that drives a sink's clock pin
proc cb_sink_node {iterm} {
    set driver [cb_driver [$iterm getNet]]
    return [expr {$driver eq "" ? "" : [$driver getName]}]
}

proc balance_register_tree {block root_net} {
    global cb_inserted
    set cb_inserted 0
    # A BUFx4 ahead of a tree buffer takes about 20 ps at SS
    cb_pass $block $root_net 20.0
    return $cb_inserted
}

proc cb_mean_pins {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / max(1, [llength $pins])}]
}

# Deliver clk to each lane's pin early by the lane's mean register latency again, after the tree's mean moved
proc deliver_lanes {block lanes lane_latency step} {
    set dbu [$block getDefUnits]
    set top_pins [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]
    set target [expr {[cb_mean_pins $top_pins] - $lane_latency}]
    set report {}
    foreach lane $lanes {
        set name [$lane getName]
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
        set count [expr {int(round(($target - $arrival) / $step))}]
        set pin [$lane findITerm clk]
        set box [$pin getBBox]
        for {set index 0} {$index < $count} {incr index} {
            cb_insert $block [list $pin] [$pin getNet] clkbalance_${name}_$index \
                [expr {[$box xMin] / double($dbu) - 6.0 - $index}] [expr {[$box yMin] / double($dbu)}]
        }
        lappend report "$name at [format %.1f $arrival] ps, [expr {max(0, $count)}] buffers"
    }
    puts "rfe: lanes' clk target [format %.1f $target] ps: [join $report {, }]"
}

# Deliver lite_clk again to the mean clk latency of the registers that it exchanges data with
proc deliver_lite_clk {block step} {
    if {![llength [get_clocks -quiet lite_clk]]} {
        return
    }
    set dbu [$block getDefUnits]
    set partners {}
    foreach path_end [find_timing_paths -from [get_clocks lite_clk] -to [get_clocks clk] -group_path_count 100000 -endpoint_path_count 1] {
        lappend partners [get_property $path_end endpoint_clock_pin]
    }
    foreach path_end [find_timing_paths -from [get_clocks clk] -to [get_clocks lite_clk] -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_property $path_end startpoint]
        if {[get_property $start direction] eq "input"} continue
        lappend partners [get_pins -of_objects [get_cells -of_objects $start] -filter "name == CLK"]
    }
    set target [cb_mean_pins $partners]
    set before [cb_mean_pins [all_registers -clock lite_clk -clock_pins]]
    set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets lite_clk] -filter "direction == input"]]
    set box [[lindex [[$block findBTerm lite_clk] getBPins] 0] getBBox]
    set count [expr {int(round(($target - $before) / $step))}]
    for {set index 0} {$index < $count} {incr index} {
        set output [[[$block findInst [get_full_name $port_buffer]] findITerm Y] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        cb_insert $block $loads $output clkbalance_lite_clk_$index \
            [expr {[$box xMax] / double($dbu) + 5.0}] [expr {[$box yMin] / double($dbu)}]
    }
    puts "rfe: lite_clk at [format %.1f $before] ps, [expr {max(0, $count)}] buffers toward [format %.1f $target] ps\
        ([llength $partners] clk partner registers)"
}

# Spread of the clk registers' arrival about their mean
proc cb_spread {label} {
    set pins [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]
    set values [lmap pin $pins { get_property $pin arrival_max_rise }]
    set mean [expr {[tcl::mathop::+ {*}$values] / max(1, [llength $values])}]
    set sorted [lsort -real $values]
    set count [llength $sorted]
    puts "rfe: $label clk register arrival at SS: mean [format %.1f $mean], earliest [format %.1f [lindex $sorted 0]],\
        1% [format %.1f [lindex $sorted [expr {$count / 100}]]], 99% [format %.1f [lindex $sorted [expr {$count * 99 / 100}]]],\
        latest [format %.1f [lindex $sorted end]] ps over $count registers"
}
