# Stage session at two corners

# Read the slow and fast corners and the previous stage
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(RFE_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(RFE_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(RFE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_dont_use $::env(RFE_DONT_USE)

# Set wire parasitics and routing layers
# The platform's clock wire estimate is 51 ohm/um, while the tree is routed on M4 and up, so clock wires take M5's.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 0.0084
set_layer_rc -layer M9 -resistance 0.0089
set top_layer [lindex [split $::env(RFE_LAYERS) -] 1]
set_routing_layers -signal $::env(RFE_LAYERS) -clock M4-$top_layer
set_global_routing_layer_adjustment $::env(RFE_LAYERS) 0.25

# Read the functional constraints, with port budgets from the tree once it is built
set ::clock_tree_built $::env(RFE_TREE)
read_sdc $::env(RFE_SDC)
unset_case_analysis [get_ports scan_en]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Report setup and hold at each corner
proc report_corners {stage} {
    set reports $::env(RFE_BUILD)/reports
    file mkdir $reports
    set_case_analysis 0 [get_ports scan_en]
    set figures {}
    foreach corner {slow fast} {
        set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
        set whs [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
        lappend figures "$corner setup [format %.1f $wns] hold [format %.1f $whs]"
        report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
            > $reports/${stage}_${corner}_setup.txt
        report_checks -scenes $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
            > $reports/${stage}_${corner}_hold.txt
    }
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
    set slew [sta::max_slew_violation_count]
    unset_case_analysis [get_ports scan_en]
    set clock_slew 0.0
    foreach pin [all_registers -clock_pins] {
        set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
    }
    puts "rfe: $stage [join $figures {, }] ps, TNS [format %.1f $tns] ps, $slew slew violations, clock pin slew [format %.1f $clock_slew] ps"
}

# Join new cells to the supplies and stop on any supply pin left open
proc connect_supplies {} {
    global block
    global_connect
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are not connected"
    }
}
