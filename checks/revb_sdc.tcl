# Revision B margins in one SDC

set hold_uncertainty 10.0
set max_transition 75.0

foreach name {CHECK_SDC CHECK_DATABASE CHECK_LIBS RFE_SDC_HELPER} {
    if {![info exists ::env($name)]} {
        puts "FAIL revb_sdc: $name is not set"
        exit 1
    }
}
set sdc $::env(CHECK_SDC)
if {![llength $::env(CHECK_LIBS)]} {
    puts "FAIL revb_sdc $sdc: CHECK_LIBS names no library"
    exit 1
}
foreach file [concat $sdc $::env(CHECK_DATABASE) $::env(CHECK_LIBS)] {
    if {![file exists $file]} {
        puts "FAIL revb_sdc $sdc: $file is missing"
        exit 1
    }
}

# Read the constraints on their level's layout
puts "revb_sdc: $sdc on $::env(CHECK_DATABASE)"
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DATABASE)
read_sdc $sdc

# Write them back as the timer holds them, and read the uncertainty and transition lines
set written build/checks/revb_sdc/[file rootname [file tail $sdc]].sdc
file mkdir [file dirname $written]
write_sdc -no_timestamp $written
set clocks [lmap clock [all_clocks] { get_name $clock }]
set per_clock {}
set between {}
set design_limit ""
set misses 0
set file [open $written]
foreach line [split [read $file] \n] {
    if {[string match set_clock_uncertainty* $line] && [string match *-hold* $line]} {
        if {![regexp {\-hold ([0-9.]+)} $line -> value]} {
            puts "FAIL revb_sdc: unparsed line '$line' in $written"
            exit 1
        }
        if {[regexp {\-(rise_|fall_)?from \[get_clocks \{([^\}]*)\}\] +-(rise_|fall_)?to \[get_clocks \{([^\}]*)\}\]} $line -> from_edge from to_edge to]} {
            lappend between [list "$from [string trim $from_edge _] to $to [string trim $to_edge _]" $value]
        } elseif {[regexp {^set_clock_uncertainty -hold [0-9.]+ (\S+)$} $line -> name]} {
            dict set per_clock $name $value
        } else {
            puts "FAIL revb_sdc: unparsed line '$line' in $written"
            exit 1
        }
    } elseif {[regexp {^set_max_transition ([0-9.]+) \[current_design\]$} $line -> value]} {
        set design_limit $value
    }
}
close $file

# Judge each clock's hold uncertainty, each one between clocks, and the design's transition limit
foreach name $clocks {
    if {![dict exists $per_clock $name]} {
        puts "FAIL revb_sdc $name: no hold uncertainty set, at least $hold_uncertainty ps needed"
        incr misses
    } elseif {[dict get $per_clock $name] < $hold_uncertainty} {
        puts "FAIL revb_sdc $name: hold uncertainty [dict get $per_clock $name] ps, at least $hold_uncertainty ps needed"
        incr misses
    } else {
        puts "PASS revb_sdc $name: hold uncertainty [dict get $per_clock $name] ps"
    }
}
foreach entry $between {
    lassign $entry pair value
    set verdict [expr {$value < $hold_uncertainty ? "FAIL" : "PASS"}]
    puts "$verdict revb_sdc $pair: hold uncertainty $value ps between clocks"
    if {$verdict eq "FAIL"} {
        incr misses
    }
}
if {$design_limit eq ""} {
    puts "FAIL revb_sdc max transition: no set_max_transition on the design, $max_transition ps needed"
    incr misses
} elseif {$design_limit > $max_transition} {
    puts "FAIL revb_sdc max transition: $design_limit ps on the design, $max_transition ps needed"
    incr misses
} else {
    puts "PASS revb_sdc max transition: $design_limit ps on the design"
}
if {![llength $clocks]} {
    puts "FAIL revb_sdc: no clock defined"
    incr misses
}
if {$misses} {
    exit 1
}
