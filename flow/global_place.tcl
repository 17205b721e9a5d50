# Global placement

source flow/open.tcl
set_dont_use $::env(RFE_DONT_USE)

# Remove the synthesis buffers and buffer the ports
remove_buffers
buffer_ports

# Buffer scan_en by hand, since buffer_ports skips an input under case analysis
set scan_enable [[$block findBTerm scan_en] getNet]
if {[llength [$scan_enable getITerms]]} {
    insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_input -net_name scan_en_buffered
}

# Place with timing and routability
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# Report and save
connect_supplies
estimate_parasitics -placement
puts "rfe: worst setup slack after global placement [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
write_db $::env(RFE_OUTPUT)
