# Decap and detailed route

source flow/corners.tcl

# Fill the rows with decap before routing, and the single sites with filler, in each cell's own flavour
# Decap placed after routing can break the spacing to the wires.
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement -prefix DECAP_ $fill_cells
check_placement -verbose
connect_supplies

# Route on the session's layers
set reports $::env(RFE_BUILD)/reports
# At most 12 rounds: the top stood at about 30 markers from its fourth round to its eighth, at five minutes a round,
# and the lanes' routes that ended with markers held them from the third round to the 64th.
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log -droute_end_iter 12 -verbose 1

# Check antennas and what the router left
check_antennas -report_file $reports/route_antennas.txt
set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set file [open $reports/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "rfe: detailed route left $markers violations"

connect_supplies
write_db $::env(RFE_OUTPUT)
