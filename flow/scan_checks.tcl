# Scan input checks in a timing model

# Drop the checks on the scan inputs from a Liberty model, and return how many were dropped
# They reach only SI pins, which are checked while scan_en is high, and the model keeps them although scan_en is held low.
proc drop_scan_input_checks {model} {
    set file [open $model]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    set removed 0
    set scan_input 0
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^\s*pin\("([^"\[]*)} $line -> pin]} {
            set scan_input [expr {$pin eq "scan_in"}]
        }
        if {$scan_input && [string trim $line] eq "timing() \{"} {
            set indent [string range $line 0 [expr {[string first t $line] - 1}]]
            while {[lindex $lines $index] ne "$indent\}"} { incr index }
            incr removed
            continue
        }
        lappend kept $line
    }
    set file [open $model w]
    puts -nonewline $file [join $kept \n]
    close $file
    return $removed
}
