# Fill and final database

source flow/corners.tcl

# Fill what decap left open
set fill_cells {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
check_placement -verbose
connect_supplies

# Save the database and the DEF for the stream, before extraction drops the router's patches
write_db $::env(RFE_OUTPUT)
write_def [file rootname $::env(RFE_OUTPUT)].def

# Extract and report timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef [file rootname $::env(RFE_OUTPUT)].spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
report_corners final
report_clock_skew -setup -digits 1
