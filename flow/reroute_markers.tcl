# Reroute the nets of the router's markers

# Read a marker report of detailed_route -output_drc into a list of {type sources layer}
# A line that fits none of the router's forms stops the stage, since a marker read wrongly would leave its nets alone.
proc read_markers {report} {
    if {![file exists $report]} {
        error "marker report $report not found"
    }
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set markers {}
    set number 0
    set open 0
    foreach line $lines {
        incr number
        if {[string trim $line] eq ""} continue
        if {[regexp {^violation type: (.+)$} $line -> type]} {
            if {$open} {
                error "$report:$number: marker without a bbox line before it"
            }
            lappend markers [list [string trim $type] {} {}]
            set open 1
        } elseif {!$open} {
            error "$report:$number: line outside a marker: $line"
        } elseif {[regexp {^\s+srcs:(.*)$} $line -> list]} {
            set sources {}
            foreach source [regexp -all -inline {\S+} $list] {
                if {![regexp {^(net|inst|iterm|bterm|obstruction):(.*)$} $source -> kind name]} {
                    error "$report:$number: unknown source $source"
                }
                lappend sources [list $kind $name]
            }
            lset markers end 1 $sources
        } elseif {[regexp {^\s+comment:} $line]} {
            continue
        } elseif {[regexp {^\s+bbox = \(\s*-?[\d.]+,\s*-?[\d.]+\s*\) - \(\s*-?[\d.]+,\s*-?[\d.]+\s*\) on Layer (\S+)$} \
                $line -> layer]} {
            lset markers end 2 $layer
            set open 0
        } else {
            error "$report:$number: cannot read line: $line"
        }
    }
    if {$open} {
        error "$report: last marker has no bbox line"
    }
    return $markers
}

# Count markers and shorts
proc count_markers {markers} {
    set shorts 0
    foreach marker $markers {
        if {[lindex $marker 0] eq "Short"} {
            incr shorts
        }
    }
    return [list [llength $markers] $shorts]
}

# Pick each marker's signal nets
# Clock nets are left alone where a marker also names a signal net, since moving the tree's wires moves its skew,
# and are taken only by a short that names no signal net. The lane's closing routes leave about 200 spacing markers
# between clock nets, routed with the tree's double-spacing rule, and the supplies, which the sign-off run's router
# check, held to the LEF's own rules, does not count.
proc marker_nets {block markers} {
    set named {}
    foreach marker $markers {
        lassign $marker type sources layer
        set signal {}
        set clock {}
        foreach source $sources {
            lassign $source kind name
            switch $kind {
                net {
                    set object [$block findNet $name]
                    if {$object eq "NULL"} {
                        set object [$block findNet [string map {\\ {}} $name]]
                    }
                    set net $object
                }
                iterm {
                    set object [$block findITerm $name]
                    if {$object eq "NULL"} {
                        set object [$block findITerm [string map {\\ {}} $name]]
                    }
                    set net [expr {$object eq "NULL" ? "NULL" : [$object getNet]}]
                }
                bterm {
                    set object [$block findBTerm $name]
                    set net [expr {$object eq "NULL" ? "NULL" : [$object getNet]}]
                }
                default {
                    continue
                }
            }
            if {$object eq "NULL"} {
                error "a $type marker on $layer names $kind $name, which is not in the layout"
            }
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getSigType] eq "CLOCK"} {
                lappend clock $net
            } else {
                lappend signal $net
            }
        }
        if {![llength $signal] && $type eq "Short"} {
            set signal $clock
        }
        foreach net $signal {
            dict set named [$net getName] $net
        }
    }
    return $named
}

# Read the markers of the route that made the layout
set begin [clock seconds]
set report $::env(RFE_MARKERS)
set markers [read_markers $report]
lassign [count_markers $markers] before shorts_before
puts "rfe: $before markers in $report, $shorts_before of them shorts"

# Read the routed layout at both corners
# The layout comes routed, so its tree is built and its clocks are propagated.
set ::env(RFE_TREE) 1
source flow/corners.tcl
set build $::env(RFE_BUILD)
file mkdir $build

# Destroy the named nets' wires, keeping their guides, and route them again, at most three times
# The router takes the guides from the layout, where its last global route left them, and leaves a net without
# guides open with no marker for it: on the lane, 91 nets stripped of wires and guides came back unrouted from a
# clean route. An incremental global route around the destroy makes no guides, since destroying a wire does not
# mark its net as changed. Each try starts from the markers that the try before left.
# The router walks the whole die in its first two rounds however few nets are open: the lane's 91 took 31 minutes
# on three threads and peaked at 14.4 GB, near the 16.4 GB of its closing route on eight.
set iterations [expr {[info exists ::env(RFE_ROUTE_ITERATIONS)] ? $::env(RFE_ROUTE_ITERATIONS) : 12}]
set tries 0
set rerouted {}
set destroyed 0
set after $before
set shorts_after $shorts_before
set route_minutes 0.0
while {$after && $tries < 3} {
    set named [marker_nets $block $markers]
    set clock_count 0
    dict for {name net} $named {
        if {[$net getSigType] eq "CLOCK"} {
            incr clock_count
        }
    }
    if {![dict size $named]} {
        puts "rfe: the $after markers name no signal net"
        break
    }
    incr tries
    puts "rfe: try $tries: the markers name [dict size $named] nets to reroute, $clock_count of them clock nets"
    dict for {name net} $named {
        if {![llength [$net getGuides]]} {
            error "net $name has no route guides, so the router would leave it open"
        }
    }
    dict for {name net} $named {
        dict set rerouted $name $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "rfe: try $tries: wires destroyed, detailed route from [clock format [clock seconds] -format %T]"
    set report $build/reroute_drc_$tries.rpt
    file delete -force $report
    set route_begin [clock seconds]
    if {[catch {detailed_route -output_drc $report -output_maze $build/reroute_maze_$tries.log \
            -droute_end_iter $iterations -verbose 1} err]} {
        error "detailed route failed: $err"
    }
    set minutes [expr {([clock seconds] - $route_begin) / 60.0}]
    set route_minutes [expr {$route_minutes + $minutes}]
    set open {}
    dict for {name net} $named {
        if {[$net getWire] eq "NULL"} {
            lappend open $name
        }
    }
    if {[llength $open]} {
        error "[llength $open] named nets are left without wires: [join [lrange $open 0 9] {, }]"
    }
    # A route that ends clean writes no report
    set markers [expr {[file exists $report] ? [read_markers $report] : {}}]
    lassign [count_markers $markers] after shorts_after
    puts [format "rfe: try %d: detailed route left %d markers, %d of them shorts, in %.1f minutes" $tries $after \
        $shorts_after $minutes]
}
if {[dict size $rerouted]} {
    set file [open $build/reroute_nets.txt w]
    puts $file [join [lsort [dict keys $rerouted]] \n]
    close $file
    check_antennas -report_file $build/reroute_antennas.txt
} elseif {$before} {
    puts "rfe: the $before markers name no signal net, the layout is written unchanged"
} else {
    puts "rfe: the report lists no marker, the layout is written unchanged"
}

# A layout with a short left is no routed layout: it is written beside the build for reading, and the stage stops
if {$shorts_after} {
    write_db $build/reroute_left.odb
    error "$shorts_after shorts left after $tries tries, in $report; the layout is in $build/reroute_left.odb"
}

# Write the layout and its DEF before extraction, which drops the router's patches
write_db $::env(RFE_OUTPUT)
write_def [file rootname $::env(RFE_OUTPUT)].def

# Extract the layout and report it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set extracted [file rootname $::env(RFE_OUTPUT)].spef
write_spef $extracted
foreach corner {slow fast} {
    read_spef -corner $corner $extracted
}
report_corners reroute

puts [format "rfe: reroute: %d tries, %d nets rerouted, %d wires destroyed, %d markers before and %d after (shorts %d\
    and %d), route %.1f minutes, %.1f in all" $tries [dict size $rerouted] $destroyed $before $after $shorts_before \
    $shorts_after $route_minutes [expr {([clock seconds] - $begin) / 60.0}]]
