# Repair and detailed placement

source flow/open.tcl
set_dont_use $::env(RFE_DONT_USE)
estimate_parasitics -placement

# Repair slew, capacitance and fanout, the scan enable's net too
repair_design -slew_margin 10 -cap_margin 10

# Repair functional setup on the placed netlist, with a margin for legalization
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20 -repair_tns 100

# Legalize and repair once more
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
source flow/mirror.tcl
optimize_mirroring_apart
check_placement -verbose

# Report timing at the slow corner in functional mode
estimate_parasitics -placement
set reports $::env(RFE_BUILD)/reports
file mkdir $reports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set whs [sta::time_sta_ui [sta::worst_slack_cmd min]]
set area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILL* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts "rfe: placed setup WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps, hold WNS [format %.1f $whs] ps, cell area [format %.0f $area] um2"

connect_supplies
write_db $::env(RFE_OUTPUT)
