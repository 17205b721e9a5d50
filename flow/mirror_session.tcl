# Mirror the cells of a database and list the ones turned (flow/mirror.tcl)
read_db $::env(RFE_MIRROR_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set before([$inst getName]) [$inst getOrient]
}
optimize_mirroring
set file [open $::env(RFE_MIRROR_OUT).part w]
puts $file mirrored
foreach inst [$block getInsts] {
    if {[$inst getOrient] ne $before([$inst getName])} {
        puts $file [concat [list [$inst getName] [$inst getOrient]] [$inst getLocation]]
    }
}
close $file
file rename -force $::env(RFE_MIRROR_OUT).part $::env(RFE_MIRROR_OUT)
