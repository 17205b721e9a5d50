# Revision A's cells that the ECO's rounds moved or turned, against the 3% limit
# Usage: RFE_START=start.odb RFE_RESULT=result.odb RFE_OUT=moved.txt openroad -no_init -exit eco/moved_cells.tcl
# Each round counts its own moves against its own start (eco/eco.tcl), and the rounds run on one another, so only
# this list, from revision A's layout and the last round's, counts the moves of all rounds together. Decap and fill
# cells are left out, as in the rounds' own lists. Stops with an error if a start cell is missing from the result,
# the list would be empty, or it holds more than 3% of revision A's cells.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(RFE_START)
set result_db [odb::dbDatabase_create]
odb::read_db $result_db $::env(RFE_RESULT)
set start_block [[$start_db getChip] getBlock]
set result_block [[$result_db getChip] getBlock]
set names {}
set turned 0
set start_count 0
foreach inst [$start_block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    incr start_count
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
set share [expr {100.0 * [llength $names] / $start_count}]
puts [format "rfe: %d of %d revision A cells moved or turned over all rounds, %.2f%%, %d of them turned in place, in %s" \
    [llength $names] $start_count $share $turned $::env(RFE_OUT)]
if {$share > 3.0} {
    error "[llength $names] of revision A's $start_count cells moved or turned, over 3%"
}
