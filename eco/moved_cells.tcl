# List the start cells that an ECO moved or turned, from its start and result databases
# Usage: RFE_START=start.odb RFE_RESULT=result.odb RFE_OUT=moved.txt openroad -no_init -exit eco/moved_cells.tcl
# The ECO stage writes this list itself (eco/eco.tcl). This script writes it again from the two layouts, for an ECO
# run made before that stage counted turned cells: top-26's revision B ECO listed 647 moved cells and left out 28
# resized cells that legalizing had turned in place. Decap and fill cells are left out, as in the stage's list.
# Stops with an error if a start cell is missing from the result, or the list would be empty.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(RFE_START)
set result_db [odb::dbDatabase_create]
odb::read_db $result_db $::env(RFE_RESULT)
set start_block [[$start_db getChip] getBlock]
set result_block [[$result_db getChip] getBlock]
set names {}
set turned 0
foreach inst [$start_block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set other [$result_block findInst [$inst getName]]
    if {$other eq "NULL"} {
        error "start cell [$inst getName] is not in $::env(RFE_RESULT)"
    }
    if {[$inst getLocation] ne [$other getLocation]} {
        lappend names [$inst getName]
    } elseif {[$inst getOrient] ne [$other getOrient]} {
        lappend names [$inst getName]
        incr turned
    }
}
if {![llength $names]} {
    error "no start cell moved or turned"
}
set file [open $::env(RFE_OUT) w]
puts $file [join $names \n]
close $file
puts "rfe: [llength $names] start cells moved or turned, $turned of them turned in place, in $::env(RFE_OUT)"
