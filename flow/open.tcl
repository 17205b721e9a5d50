# Stage session

# Read the slow corner and the previous stage
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(RFE_LIBS) {
    read_liberty $lib
}
read_db $::env(RFE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# Set wire parasitics and routing layers
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set top_layer [lindex [split $::env(RFE_LAYERS) -] 1]
if {[llength [$block getTrackGrids]]} {
    set_routing_layers -signal $::env(RFE_LAYERS) -clock M4-$top_layer
    set_global_routing_layer_adjustment $::env(RFE_LAYERS) 0.25
}

# Read the functional constraints, with scan_en left free
# Its case analysis would keep the resizer off the enable's net and off the shift paths, so it returns only for reports.
read_sdc $::env(RFE_SDC)
unset_case_analysis [get_ports scan_en]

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
