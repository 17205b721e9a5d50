# Early lane views from the placed lane, for the top's synthesis in CI only; the flow builds the top against the final views

source flow/open.tcl
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# Write the abstract with the slow corner, and this session's timing model
# The clock port's driving cell would be counted into every arc, so it is set to an ideal drive here.
set_drive 0 [get_ports clk]
set corner $::env(RFE_CORNER)
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RFE_BUILD)/early/rfe_lane.lef
}
set model $::env(RFE_BUILD)/early/rfe_lane_$corner.lib
write_timing_model -library_name rfe_lane_$corner -cell_name rfe_lane $model

# Drop the clock insertion arcs until the lane has its tree
# Before the tree, they hold the delay of one unbuffered net to every flop, which the top would take as latency.
# Drop the checks on the scan inputs as well: they reach only SI pins, which are checked while scan_en is high,
# and the model keeps those checks although this session holds scan_en low.
set file [open $model]
set lines [split [read $file] \n]
close $file
set kept {}
set removed 0
set scan_input 0
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*pin\("([^"\[]*)} $line -> pin]} {
        set scan_input [expr {$pin eq "scan_in"}]
    }
    if {[string trim $line] eq "timing() \{"
        && ($scan_input || [string match "*_clock_tree_path;*" [lindex $lines [expr {$index + 2}]]])} {
        set indent [string range $line 0 [expr {[string first t $line] - 1}]]
        while {[lindex $lines $index] ne "$indent\}"} { incr index }
        incr removed
        continue
    }
    lappend kept $line
}
set file [open $model w]
puts -nonewline $file [join $kept \n]
close $file
puts "rfe: removed $removed clock insertion and scan input arcs from the placed lane model"
