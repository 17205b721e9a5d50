# Port-skew trim on the closed layout
# Sign-off holds the registers on port paths within 5% of the period of their mean clock arrival, at every corner,
# on ASAP7. The closed lane-10 had the port registers of five leaf buffers under two split buffers up to 47.95 ps
# after the mean at SS, against 45.45 ps. Here a tree buffer above a late group of port registers takes the
# faster threshold flavour of its footprint, and one above an early group the slower one: no cell moves and no wire
# changes, so the closing stage's extraction still holds and only the stream is written again.
# The slow corner binds (lane-10: 47.95 ps at SS, 40.2 at TT, 35.2 at FF), so arrivals are taken there; a swap that
# brings any corner's worst setup or hold slack under the smaller of its value before and RFE_TRIM_MARGIN is undone.

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(RFE_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(RFE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(RFE_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RFE_SPEF)
}
set margin $::env(RFE_TRIM_MARGIN)

# Registers on port paths in functional mode (the SDC holds scan_en at 0): ends of paths from the inputs, and starts
# of paths to the outputs. Clock gates are not registers, and neither SRAMs nor hardened lanes count: a level with
# lanes delivers clk to each lane's pin early by the lane's own insertion delay. Each is kept as its clock pin,
# with its clock's name.
proc port_register_pins {} {
    set found [dict create]
    set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
        dict set found [get_full_name [[$end target_clk_path] pin]] 1
    }
    set outputs {}
    foreach port [all_outputs] {
        lappend outputs $port
    }
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
        if {[get_property $pin is_port]} continue
        dict set found [get_full_name $pin] 1
    }
    set pins {}
    foreach name [dict keys $found] {
        set pin [get_pins $name]
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {[string match ICG* [$master getName]] || [$master isBlock]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} continue
        lappend pins [list $pin [get_name [lindex $clocks 0]]]
    }
    return $pins
}

# The tree buffers above a clock pin, from its leaf to the root; the walk passes through clock gates
proc buffers_above {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set buffers {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master]} {
            lappend buffers $inst
            set input [$inst findITerm A]
        } elseif {[regexp {^ICG} $master]} {
            set input [$inst findITerm CLK]
        } else {
            break
        }
        set net [$input getNet]
    }
    return $buffers
}

# Deviation of each port register from its clock's mean arrival at the slow corner, as the port budgets count it:
# the constraints' helper (mean_clock_arrival) averages every register of the clock, and a register's arrival is
# midway between its early and late latency.
proc deviations {pins} {
    set means [dict create]
    set result {}
    foreach entry $pins {
        lassign $entry pin clock
        if {![dict exists $means $clock]} {
            dict set means $clock [mean_clock_arrival $clock slow]
        }
        set latency [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock slow]
        lappend result [expr {[sta::time_sta_ui $latency] - [dict get $means $clock]}]
    }
    return $result
}

proc worst_slacks {} {
    set slacks {}
    foreach corner {slow fast} {
        foreach side {max min} {
            lappend slacks [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
        }
    }
    return $slacks
}

set pins [port_register_pins]
if {[llength $pins] == 0} {
    error "no registers on port paths"
}
set bar {}
foreach clock [all_clocks] {
    dict set bar [get_name $clock] [expr {max(0.05 * [get_property $clock period], 30.0)}]
}
set above {}
foreach entry $pins {
    lappend above [buffers_above [lindex $entry 0]]
}
proc worst_ratio {pins devs} {
    global bar
    set worst 0.0
    foreach entry $pins dev $devs {
        set worst [expr {max($worst, abs($dev) / [dict get $bar [lindex $entry 1]])}]
    }
    return $worst
}
set devs [deviations $pins]
set over 0
foreach entry $pins dev $devs {
    if {abs($dev) > [dict get $bar [lindex $entry 1]]} {
        incr over
    }
}
puts "rfe: port registers [llength $pins], worst deviation [format %.1f [expr {100.0 * [worst_ratio $pins $devs]}]]% of the bar at SS, $over over, before the trim"

# Swap while the worst port register lies beyond 90% of its bar
set flavours {R L SL}
set rejected [dict create]
set swapped {}
for {set round 0} {$round < 40} {incr round} {
    set devs [deviations $pins]
    set worst_index -1
    set worst 0.0
    foreach entry $pins dev $devs index [lsearch -all [lrepeat [llength $pins] x] x] {
        set ratio [expr {abs($dev) / [dict get $bar [lindex $entry 1]]}]
        if {$ratio > $worst} {
            set worst $ratio
            set worst_index $index
        }
    }
    if {$worst <= 0.9} break
    set late [expr {[lindex $devs $worst_index] > 0}]
    # The buffer nearest the root whose port registers all lie on the worst one's side of the mean
    set choice NULL
    foreach inst [lreverse [lindex $above $worst_index]] {
        if {[dict exists $rejected [$inst getName]]} continue
        if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem flavour]} continue
        set next [expr {[lsearch -exact $flavours $flavour] + ($late ? 1 : -1)}]
        if {$next < 0 || $next >= [llength $flavours]} continue
        set same_side 1
        foreach entry_above $above dev $devs {
            if {[lsearch -exact $entry_above $inst] >= 0 && (($dev > 0) != $late)} {
                set same_side 0
                break
            }
        }
        if {!$same_side} continue
        set choice $inst
        set new_master [$db findMaster $stem[lindex $flavours $next]]
        break
    }
    if {$choice eq "NULL" || $new_master eq "NULL"} {
        puts "rfe: no tree buffer left to trim above [get_full_name [lindex $pins $worst_index 0]]"
        break
    }
    set before [worst_slacks]
    set old_master [$choice getMaster]
    $choice swapMaster $new_master
    set after [worst_slacks]
    set worse 0
    foreach old $before new $after {
        if {$new < min($old, $margin)} {
            set worse 1
        }
    }
    if {$worse} {
        $choice swapMaster $old_master
        dict set rejected [$choice getName] 1
        puts "rfe: [$choice getName] back to [$old_master getName]: slacks [join [lmap s $after { format %.1f $s }] {, }] ps"
        continue
    }
    lappend swapped "[$choice getName] [$old_master getName] -> [$new_master getName]"
}
set devs [deviations $pins]
set over 0
foreach entry $pins dev $devs {
    if {abs($dev) > [dict get $bar [lindex $entry 1]]} {
        incr over
    }
}
puts "rfe: [llength $swapped] tree buffers swapped: [join $swapped {; }]"
puts "rfe: worst deviation [format %.1f [expr {100.0 * [worst_ratio $pins $devs]}]]% of the bar at SS, $over over;\
    worst slacks setup/hold slow, setup/hold fast [join [lmap s [worst_slacks] { format %.1f $s }] {, }] ps"

# Same placement and wires: write the layout and the DEF for the stream, and keep the closing stage's extraction
write_db $::env(RFE_OUTPUT)
write_def [file rootname $::env(RFE_OUTPUT)].def
file copy -force $::env(RFE_SPEF) [file rootname $::env(RFE_OUTPUT)].spef
