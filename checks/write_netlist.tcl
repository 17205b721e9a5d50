# Netlist from a database

set database $::env(CHECK_DATABASE)
set netlist $::env(CHECK_NETLIST)
if {![file exists $database]} {
    puts "FAIL netlist: database $database is missing"
    exit 1
}
read_db $database

# Leave out taps, fill and decap, which have no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "netlist: $netlist from $database"
