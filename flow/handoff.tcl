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

# Write the netlist and the abstract once, and this corner's timing model
set name $::env(RFE_NAME)
set out $::env(RFE_OUT)
set corner $::env(RFE_CORNER)
if {$corner eq "slow"} {
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$name.v
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
write_timing_model -library_name ${name}_$corner -cell_name $::env(RFE_LEVEL) $out/${name}_$corner.lib
puts "rfe: $name views at the $corner corner in $out"
