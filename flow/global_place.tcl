# Global placement

source flow/open.tcl
set_dont_use $::env(RFE_DONT_USE)

# Remove the synthesis buffers and buffer the ports
remove_buffers
buffer_ports

# Place for functional timing, and for routability where the level's settings ask for it
set_case_analysis 0 [get_ports scan_en]
global_placement -timing_driven {*}$::env(RFE_PLACE) -density 0.60 -pad_left 1 -pad_right 1

# Report and save
connect_supplies
estimate_parasitics -placement
puts "rfe: worst setup slack after global placement [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
write_db $::env(RFE_OUTPUT)
