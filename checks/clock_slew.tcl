# Clock network slew at one corner and mode

foreach name {CHECK_LEVEL CHECK_DATABASE CHECK_CORNER CHECK_LIBS CHECK_SDC CHECK_SPEF RFE_SDC_HELPER} {
    if {![info exists ::env($name)]} {
        puts "FAIL clock_slew: $name is not set"
        exit 1
    }
}
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set spef $::env(CHECK_SPEF)
set mode [regsub {^.*_(\w+)\.sdc$} $sdc {\1}]
set item "$level $corner/$mode"
if {![llength $::env(CHECK_LIBS)]} {
    puts "FAIL clock_slew $item: CHECK_LIBS names no library"
    exit 1
}
foreach file [concat $::env(CHECK_DATABASE) $::env(CHECK_LIBS) $sdc $spef] {
    if {![file exists $file]} {
        puts "FAIL clock_slew $item: $file is missing"
        exit 1
    }
}

# Read the corner's libraries, the layout and its parasitics
puts "clock_slew: $item from $::env(CHECK_DATABASE)"
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    puts "FAIL clock_slew $item: the database holds [$block getName]"
    exit 1
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
if {[file exists $spef.source]} {
    set file [open $spef.source]
    puts "clock_slew: parasitics [string trim [read $file]]"
    close $file
}

# Take each clock's sources and limit from the constraints as read
# A clock without a clock-path limit gets the revision's signal limit, 75 ps for the ECO's constraints.
set default [expr {[string match *eco/* $sdc] ? 75.0 : 100.0}]
set written [file rootname $spef]_${corner}_$mode.sdc
write_sdc -no_timestamp $written
set limits {}
set sources {}
set file [open $written]
foreach line [split [read $file] \n] {
    if {[regexp {^create(?:_generated)?_clock -name (\S+) .*\[(get_ports|get_pins) \{([^\}]*)\}\]$} $line -> name kind objects]} {
        dict set sources $name [list $kind $objects]
        continue
    }
    if {![string match set_max_transition* $line] || [string match *-data_path* $line]} continue
    if {![regexp {\[get_clocks \{([^\}]*)\}\]} $line -> names]} continue
    if {![regexp {^set_max_transition\s+(?:-clock_path\s+)?(?:-rise\s+|-fall\s+)?([0-9.]+)\s} $line -> value]} {
        puts "FAIL clock_slew $item: unparsed line '$line' in $written"
        exit 1
    }
    foreach name $names {
        if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
            dict set limits $name $value
        }
    }
}
close $file

# Walk each clock from its sources through buffers, inverters, gates and muxes to register and macro clock pins
proc register_cell {cell} {
    global register_cells
    set name [get_name $cell]
    if {![info exists register_cells($name)]} {
        set register_cells($name) 0
        foreach pin [get_lib_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} {
                set register_cells($name) 1
            }
        }
    }
    return $register_cells($name)
}

set misses 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $sources $name]} {
        puts "FAIL clock_slew $item $name: no source found in $written"
        incr misses
        continue
    }
    set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : $default}]
    set origin [expr {[dict exists $limits $name] ? "the constraints' clock-path limit" : "no clock-path limit set"}]
    lassign [dict get $sources $name] kind objects
    set pending [$kind $objects]
    set seen [dict create]
    set judged {}
    set counts [dict create through 0 register 0 data 0]
    while {[llength $pending]} {
        set pending [lassign $pending object]
        set object_name [get_full_name $object]
        if {[dict exists $seen $object_name]} continue
        dict set seen $object_name 1
        lappend judged $object
        if {[sta::object_type $object] eq "Port"} {
            set net [get_nets -quiet [[[$block findBTerm $object_name] getNet] getName]]
        } else {
            set net [get_nets -quiet -of_objects $object]
        }
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[dict exists $seen [get_full_name $load]]} continue
            dict set seen [get_full_name $load] 1
            set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $load]]
            if {[get_property $load is_register_clock]} {
                lappend judged $load
                dict incr counts register
            } elseif {$cell eq "" || [register_cell $cell]} {
                dict incr counts data
            } else {
                lappend judged $load
                dict incr counts through
                lappend pending {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
            }
        }
    }

    # Judge every pin of the network
    set over {}
    set worst 0.0
    set worst_pin ""
    foreach object $judged {
        set slew [get_property $object slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $object]
        }
        if {$slew > $limit} {
            lappend over [list [get_full_name $object] $slew]
        }
    }
    set detail "[llength $judged] pins ([dict get $counts through] gate inputs, [dict get $counts register] register and macro clock pins),\
worst [format %.1f $worst] ps at $worst_pin, limit [format %.0f $limit] ps ($origin)"
    if {[dict get $counts register] == 0} {
        puts "FAIL clock_slew $item $name: reaches no register clock pin; $detail"
        incr misses
    } elseif {[llength $over]} {
        puts "FAIL clock_slew $item $name: [llength $over] pins over the limit; $detail"
        foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 4] {
            puts "  [format %8.1f [lindex $entry 1]] ps  [lindex $entry 0]"
        }
        incr misses
    } else {
        puts "PASS clock_slew $item $name: $detail"
    }
    if {[dict get $counts data]} {
        puts "clock_slew: note, $name also reaches [dict get $counts data] data pins, which are not judged"
    }
}
if {$misses} {
    exit 1
}
