# Global route and repair

source flow/corners.tcl

# Route, stopping short of a congested result
# Over a hardened lane only M7 is free, and the default router put 505 nets' crossings between the lane channels
# on M3 through the lanes (96,137 of overflow on M3 at the top); CUGR assigns them to M7, so it routes a level
# that holds lanes.
pin_access
set lanes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rfe_lane"} {
        incr lanes
    }
}
if {$lanes} {
    global_route -use_cugr -allow_congestion -verbose
} else {
    global_route -congestion_iterations 50 -congestion_report_file $::env(RFE_BUILD)/reports/congestion.rpt -allow_congestion -verbose
}
estimate_parasitics -global_routing
report_corners global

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

check_antennas -report_file $::env(RFE_BUILD)/reports/grt_antennas.txt
connect_supplies
write_db $::env(RFE_OUTPUT)
