# Flat timing of the top with its lanes at one corner

foreach name {CHECK_CORNER CHECK_LIBS CHECK_TOP_NETLIST CHECK_LANE_NETLIST CHECK_TOP_SPEF CHECK_LANE_SPEF CHECK_SDC CHECK_CLOCKS RFE_SDC_HELPER} {
    if {![info exists ::env($name)]} {
        puts "FAIL flat_timing: $name is not set"
        exit 1
    }
}
set corner $::env(CHECK_CORNER)
set inputs [list $::env(CHECK_TOP_NETLIST) $::env(CHECK_LANE_NETLIST) $::env(CHECK_TOP_SPEF) $::env(CHECK_LANE_SPEF) $::env(CHECK_SDC)]
if {![llength $::env(CHECK_LIBS)]} {
    puts "FAIL flat_timing $corner: CHECK_LIBS names no library"
    exit 1
}
foreach file [concat $inputs $::env(CHECK_LIBS)] {
    if {![file exists $file]} {
        puts "FAIL flat_timing $corner: $file is missing"
        exit 1
    }
}

# Read the corner's cells and SRAMs, and both netlists, so that each lane is linked as its own netlist
puts "flat_timing: $corner corner, top $::env(CHECK_TOP_NETLIST), lane $::env(CHECK_LANE_NETLIST)"
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_TOP_NETLIST)
read_verilog $::env(CHECK_LANE_NETLIST)
link_design rfe_top
set lanes [get_cells -filter "ref_name == rfe_lane" *]
if {[llength $lanes] != 4 || [get_property [lindex $lanes 0] is_hierarchical] != 1} {
    puts "FAIL flat_timing $corner: expected four hierarchical rfe_lane instances, found [llength $lanes]"
    exit 1
}

# Check that the top drives every lane input, since a top placed against another lane's abstract leaves some open
set open_inputs {}
set open_outputs 0
foreach lane $lanes {
    foreach pin [get_pins -of_objects $lane] {
        if {[$pin net] ne "NULL"} continue
        if {[get_property $pin direction] eq "input"} {
            lappend open_inputs [get_full_name $pin]
        } else {
            incr open_outputs
        }
    }
}
if {[llength $open_inputs]} {
    puts "FAIL flat_timing $corner: [llength $open_inputs] lane inputs left open in the top, [lrange $open_inputs 0 4]"
    exit 1
}
puts "flat_timing: every lane input is driven, $open_outputs lane output pins are unused in the top"

# Read the parasitics of the top and of each lane copy
read_spef $::env(CHECK_TOP_SPEF)
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(CHECK_LANE_SPEF)
}
foreach spef [list $::env(CHECK_TOP_SPEF) $::env(CHECK_LANE_SPEF)] {
    if {[file exists $spef.source]} {
        set file [open $spef.source]
        puts "flat_timing: [file tail $spef] [string trim [read $file]]"
        close $file
    }
}

# Constrain as the top, with clocks propagated through both levels once the trees are built
if {$::env(CHECK_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
source $::env(CHECK_SDC)
# The functional constraints hold scan_en at 0, so no scan flop's SI pin carries functional data. The kit's scan
# flops check SI against the clock unconditionally, and flat, the shift path from a scan_in port through the top's
# hold buffers into a lane's first SI pin read -658.9 ps of setup (top-13). Shift timing is each level's shift mode,
# signed off at its own level, so the SI checks are left out here while scan_en is held at 0, and counted.
set si_pins [get_pins -hierarchical -quiet -filter "lib_pin_name == SI"]
set scan_cells [lsort -unique [lmap pin $si_pins { get_property [get_cells -of_objects $pin] ref_name }]]
set se_free 0
foreach pin $si_pins {
    set se [get_pins -quiet [file dirname [get_full_name $pin]]/SE]
    if {![llength $se] || [sta::pin_sim_logic_value $se] ne "0"} {
        incr se_free
    }
}
if {[llength $si_pins] && !$se_free} {
    foreach cell $scan_cells {
        set_disable_timing -from CLK -to SI [get_lib_cells */$cell]
    }
    puts "flat_timing: scan_en holds the SE pin of all [llength $si_pins] scan flops at 0, so their SI checks\
        ([join $scan_cells {, }]) are left out"
} else {
    puts "flat_timing: $se_free of [llength $si_pins] scan flops have SE not held at 0, so the SI checks stay in"
}
if {$::env(CHECK_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
} else {
    puts "flat_timing: note, clocks are ideal because no tree is built yet"
}

# Report the mean clock arrival that the constraints' port budgets count from, over the top's own registers and over
# the lanes' registers apart, and the register that they chose as the reference, since read flat the mean takes in
# the lanes' registers, which the top's sign-off run sees only through the lanes' views
if {$::env(CHECK_CLOCKS) eq "propagated"} {
    foreach clock {clk lite_clk} {
        lassign [::clock_arrival::measure $clock] name pins means
        set sums {top 0.0 lanes 0.0}
        set counts {top 0 lanes 0}
        dict for {pin corners} $pins {
            set part [expr {[string match u_lane* [sta::get_full_name $pin]] ? "lanes" : "top"}]
            dict for {scene time} $corners {
                dict set sums $part [expr {[dict get $sums $part] + $time}]
                dict incr counts $part
            }
        }
        set parts {}
        foreach part {top lanes} {
            set count [dict get $counts $part]
            lappend parts [expr {$count ? [format "%s %.1f ps over %d" $part \
                [sta::time_sta_ui [expr {[dict get $sums $part] / $count}]] $count] : "$part none"}]
        }
        set chosen [lsearch -inline -glob [array names ::clock_arrival::chosen] "$name,*"]
        puts "flat_timing: $name mean register clock arrival [join $parts {, }], reference\
            [expr {$chosen ne "" ? [lindex [split $chosen ,] 1] : "none"}]"
    }
}

# Report the worst slack, and the worst paths across a lane boundary
set boundary [get_pins -of_objects $lanes]
set misses 0
# Each search frees the paths of the one before, so every path is read out before the next.
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
    set where [expr {$path ne "" ? "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]" : "no path"}]
    set crossing {}
    foreach path [find_timing_paths -path_delay $side -through $boundary -group_path_count 5 -sort_by_slack] {
        lappend crossing [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    set lane_worst [expr {[llength $crossing] ? "[string trim [lindex [lindex $crossing 0] 0]] ps" : "none"}]
    set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
    if {$worst < 0} {
        incr misses
    }
    puts "$verdict flat_timing $corner $check: worst slack [format %.1f $worst] ps ($where), worst across a lane boundary $lane_worst"
    puts [join $crossing \n]
    report_checks -path_delay $side -through $boundary -format full_clock_expanded -digits 1 \
        > [file dirname $::env(CHECK_TOP_SPEF)]/flat_${corner}_${check}_lane_path.txt
}
report_tns -digits 1
if {$misses} {
    exit 1
}
