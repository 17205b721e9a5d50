# Cell mirroring in a session of its own

# Run inside a stage that has timed and repaired the design, optimize_mirroring turned different cells from run to
# run: two runs of the lane's tree stage on the same placed database, on the same eight threads, wrote the same cells
# in the same places, but the chained hold buffers hold18903 and hold18985 were mirrored in one and not in the other,
# and the DEFs that the two wrote just before mirroring were the same. A new session that reads the database and does
# nothing else mirrored the same cells in each of six runs, on one and on eight threads. So the stage writes its
# database, has such a session mirror it on one thread, and turns the cells that it turned and places them as it did.
proc optimize_mirroring_apart {} {
    set block [ord::get_db_block]
    set dir $::env(RFE_BUILD)/mirror
    file mkdir $dir
    set ::env(RFE_MIRROR_IN) $dir/before.odb
    set ::env(RFE_MIRROR_OUT) $dir/turned.txt
    file delete -force $::env(RFE_MIRROR_OUT)
    write_db $::env(RFE_MIRROR_IN)
    exec openroad -no_init -exit -threads 1 flow/mirror_session.tcl > $dir/mirror.log 2>@1
    set file [open $::env(RFE_MIRROR_OUT)]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[lindex $lines 0] ne "mirrored"} {
        error "mirroring session wrote no list: see $dir/mirror.log"
    }
    set turned 0
    foreach line [lrange $lines 1 end] {
        lassign $line name orient x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "mirroring session turned $name, which is not in the layout"
        }
        # Turning a cell moves its outline about its origin, so it is put back where the session left it
        $inst setOrient $orient
        $inst setLocation $x $y
        incr turned
    }
    file delete $::env(RFE_MIRROR_IN)
    puts "rfe: $turned cells mirrored in a session of their own"
}
