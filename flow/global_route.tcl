# Global route and repair

source flow/corners.tcl

# Route, stopping short of a congested result
# Over a hardened lane only M7 is free, but the router's layer assignment put 505 nets' crossings between the lane
# channels on M3 through the lanes (96,137 of overflow on M3 at the top), and extra iterations did not move them in
# 50 rounds. Such crossings are moved to M7 in the guides after the last route, below. CUGR placed them on M7 but
# left nets open and others hundreds of um long, so it is not used.
pin_access
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rfe_lane"} {
        set box [$inst getBBox]
        lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
# At such a level the M3 overflow over the lanes cannot be routed away, and once its iterations end the router
# drops the tree's non-default rule one clock net at a time and starts them again (four rounds seen on the top),
# so the rule is taken off every net beforehand.
if {[llength $lanes]} {
    set plain 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr plain
        }
    }
    puts "rfe: non-default rule taken off $plain nets"
}
# At such a level, nets that cross a lane ran their legs between repeaters and crossing on M2 (top-15: 23.7 mm of
# M2 and 7.1 of M4 in the crossing nets' horizontal guides, legs up to 62 um and 150 to 210 ps a crossing at SS).
# With M2's capacity cut to 0.4 at this stage, the same database's guides held 14.7 mm of M2 and 14.3 of M4, whose
# wires have about half the resistance. The placer never sees this adjustment.
if {[llength $lanes]} {
    set_global_routing_layer_adjustment M2 0.6
}
source flow/lift_crossings.tcl
if {[llength $lanes]} {
    puts "rfe: [block_alternate_tracks $block $lanes] M7 tracks over the lanes blocked, every other one"
}
global_route -congestion_iterations [expr {[llength $lanes] ? 10 : 50}] \
    -congestion_report_file $::env(RFE_BUILD)/reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_corners global

# At a level with lanes, this estimate counts the crossings over the lanes on M3, whose wires the detailed router
# lays on M7: it gave the top -411.7 ps and clock pins at 290 ps, where the placement estimate gave -94.2 ps and
# 127 ps. Such a level is repaired after routing, by its closing stage, and not here.
if {![llength $lanes]} {
    # Hold the clock tree and the registers where they stand
    # Legalizing around new buffers moved the tree's cells and shifted hold at the fast corner by 26 ps after repair.
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH|ICG)} $master] || [regexp {^(clkbuf|delaybuf|clkload|clkdelay)} [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }

    # Repair on the routed estimate, then route the moved nets again
    # Slew is repaired to 80 ps, because extraction of the routed lane gave up to 19 ps more than this estimate.
    # Setup repair keeps the slew repair's buffers, and slew is repaired again after hold, as at the tree stage.
    repair_design -slew_margin 20 -cap_margin 20
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $::env(RFE_HOLD_MARGIN) -max_buffer_percent 20
    repair_design -slew_margin 20 -cap_margin 20
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(RFE_BUILD)/reports/congestion_repair.rpt -allow_congestion
    estimate_parasitics -global_routing
    report_corners grt

    # Size up each tree buffer whose net is over 60 ps on the routed estimate
    # This comes after the repairs, since after replace_cell the routed estimate stood in a state that repair_design
    # refused (EST-0104), with an incremental route or a whole one. The closing stage repairs what the new sizes
    # change in setup and hold.
    # The tree stage sizes to 55 ps on the placement estimate. On lane-11 four tree nets then took 59 to 97 ps at SS
    # once extracted, against revision B's 75 ps, and this estimate gave each of them 4 to 16% more than the
    # extraction (clknet_3_4_0_clk_regs: 52.4 ps from placement, 112.8 ps here, 96.9 ps extracted).
    set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    set sized 0
    global_route -start_incremental
    for {set round 0} {$round < 3} {incr round} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
            set size [lsearch -exact $clock_sizes [[$inst getMaster] getName]]
            if {$size < 0 || $size == [llength $clock_sizes] - 1} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL"} continue
            set worst 0.0
            foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            if {$worst <= 60.0} continue
            replace_cell [get_cells [$inst getName]] [lindex $clock_sizes [expr {$size + 1}]]
            $inst setPlacementStatus PLACED
            incr changed
        }
        if {!$changed} break
        incr sized $changed
        estimate_parasitics -global_routing
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(RFE_BUILD)/reports/congestion_tree.rpt -allow_congestion
    estimate_parasitics -global_routing
    set over {}
    foreach inst [$block getInsts] {
        if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            if {[get_property $pin slew_max] > 60.0} {
                lappend over "[get_full_name $pin] [format %.1f [get_property $pin slew_max]]"
            }
        }
    }
    puts "rfe: $sized tree buffers sized up on the routed estimate, [llength $over] tree pins still over 60 ps: [join [lrange $over 0 9] {, }]"
    report_corners tree
}

# Balance the register tree on this estimate at a level with lanes
if {[llength $lanes]} {
    source flow/clock_balance.tcl
    set lane_insts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "rfe_lane"} {
            lappend lane_insts $inst
        }
    }
    set file [open build/rfe_lane/views/rfe_lane_slow_latency.txt]
    set lane_latency [string trim [read $file]]
    close $file
    cb_spread "global route, before balancing:"
    set balanced [balance_register_tree $block [$block findNet clk]]
    puts "rfe: $balanced delay buffers ahead of early branches of the clk tree, mean shift\
        [format %.1f $::cb_shift] ps planned"
    deliver_lanes $block $lane_insts $lane_latency 20.0
    deliver_lite_clk $block 20.0
    detailed_placement
    global_route -congestion_iterations 10 -congestion_report_file $::env(RFE_BUILD)/reports/congestion_balance.rpt \
        -allow_congestion -verbose
    estimate_parasitics -global_routing
    cb_spread "global route, balanced:"
    report_corners balanced
}

if {[llength $lanes]} {
    set guides $::env(RFE_BUILD)/reports/route.guide
    write_guides $guides
    set columns [lane_strap_columns $block $lanes]
    lassign [lift_crossings $lanes $guides $columns] lifted left moved
    lassign [straighten_crossings $block $lanes $columns $guides] straightened blocked
    grt::clear_route_guides
    read_guides $guides
    puts "rfe: $lifted guides across the lanes moved to M7 ($moved of them off a strap column), $left horizontal ones left below it"
    puts "rfe: $straightened nets led round a lane straightened across it on M7, $blocked left"
}

check_antennas -report_file $::env(RFE_BUILD)/reports/grt_antennas.txt
connect_supplies
write_db $::env(RFE_OUTPUT)
