# Parasitics of a database

foreach name {CHECK_DATABASE CHECK_LIBS CHECK_SPEF} {
    if {![info exists ::env($name)]} {
        puts "FAIL parasitics: $name is not set"
        exit 1
    }
}
if {![llength $::env(CHECK_LIBS)]} {
    puts "FAIL parasitics: CHECK_LIBS names no library"
    exit 1
}
foreach file [concat $::env(CHECK_DATABASE) $::env(CHECK_LIBS)] {
    if {![file exists $file]} {
        puts "FAIL parasitics: $file is missing"
        exit 1
    }
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# Extract a routed layout, and estimate a placed one from the platform's wire RC
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef $::env(CHECK_SPEF)
file mkdir [file dirname $spef]
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
    set source "extracted from the routed wires with rcx_patterns.rules"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
    set source "estimated from placement with the platform's set_wire_rc, no routing"
}
set file [open $spef.source w]
puts $file $source
close $file
puts "parasitics: $spef $source"
