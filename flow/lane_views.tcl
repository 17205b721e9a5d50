# Lane views from the final layout

# Read one corner, the final layout and its extraction
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(RFE_LIBS) {
    read_liberty $lib
}
read_db $::env(RFE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(RFE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RFE_SPEF)

# Write the abstract once, and this corner's timing model, before any timing of the lane in this session
# Timed first, the lane's outputs kept the constraints' 4 fF in their delays, and the model counted that load again
# at the top: its clock-to-output arcs came out 9.7 to 14.5 ps late at SS and 5.2 to 6.4 ps late at FF against the
# lane's own timing (lane-11's views, check-lane-abstract).
set corner $::env(RFE_CORNER)
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RFE_BUILD)/views/rfe_lane.lef
}
set model $::env(RFE_BUILD)/views/rfe_lane_$corner.lib
write_timing_model -library_name rfe_lane_$corner -cell_name rfe_lane $model

# Write the mean clock arrival of the lane's registers at this corner
# The lane's port budgets count from that mean, so the top delivers clk to the lane's pin earlier by it.
set total 0.0
set pins [all_registers -edge_triggered -clock_pins]
foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / max(1, [llength $pins])}]
set file [open $::env(RFE_BUILD)/views/rfe_lane_$::env(RFE_CORNER)_latency.txt w]
puts $file [format %.1f $mean]
close $file
puts "rfe: $::env(RFE_CORNER) mean register clock arrival [format %.1f $mean] ps over [llength $pins] registers"

# Drop the checks on the scan inputs
source [file join [file dirname [info script]] scan_checks.tcl]
set removed [drop_scan_input_checks $model]

# Report the clock insertion that the top must lead by
set file [open $model]
set insertion [regexp -all {_clock_tree_path;} [read $file]]
close $file
puts "rfe: $corner model with $insertion clock insertion arcs, $removed scan input checks removed"
