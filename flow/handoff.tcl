# Hand-off views of one level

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

# Write the netlist once
set name $::env(RFE_NAME)
set out $::env(RFE_OUT)
set corner $::env(RFE_CORNER)
if {$corner eq "slow"} {
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$name.v
}

# A lane's abstract and timing models are its checked views, which make copies
if {!$::env(RFE_MODEL)} {
    puts "rfe: $name netlist in $out"
    exit
}

# Write the abstract once, and this corner's timing model before any timing in this session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
set model $out/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner -cell_name $::env(RFE_LEVEL) $model

# Drop the checks on the scan inputs
source [file join [file dirname [info script]] scan_checks.tcl]
set removed [drop_scan_input_checks $model]
puts "rfe: $name views at the $corner corner in $out, $removed scan input checks removed"
