# Lane port timing for the view check

fconfigure stdout -buffering line

foreach name {CHECK_CORNER CHECK_LIBS CHECK_DATABASE CHECK_SDC CHECK_SPEF CHECK_OUTPUT RFE_SDC_HELPER} {
    if {![info exists ::env($name)]} {
        puts "FAIL lane_abstract: $name is not set"
        exit 1
    }
}
set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DATABASE)
set sdc $::env(CHECK_SDC)
set spef $::env(CHECK_SPEF)
set output $::env(CHECK_OUTPUT)
if {![llength $::env(CHECK_LIBS)]} {
    puts "FAIL lane_abstract $corner: CHECK_LIBS names no library"
    exit 1
}
foreach file [concat $database $::env(CHECK_LIBS) $sdc $spef] {
    if {![file readable $file]} {
        puts "FAIL lane_abstract $corner: $file is missing or unreadable"
        exit 1
    }
}

# Read the corner's libraries, the routed lane and its parasitics
puts "lane_abstract: $corner from $database and $spef"
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "rfe_lane"} {
    puts "FAIL lane_abstract $corner: $database holds no rfe_lane block"
    exit 1
}
set ::clock_tree_built 1

# Read the constraints without their port delays
# The model sets every port delay aside, and OpenSTA cannot remove an input delay with a reference pin once it is
# set, so the two commands are stubbed while the file is read.
set set_aside 0
rename ::set_input_delay ::lane_abstract_input_delay
rename ::set_output_delay ::lane_abstract_output_delay
proc ::set_input_delay {args} { incr ::set_aside }
proc ::set_output_delay {args} { incr ::set_aside }
set failed [catch {read_sdc $sdc} message]
rename ::set_input_delay {}
rename ::set_output_delay {}
rename ::lane_abstract_input_delay ::set_input_delay
rename ::lane_abstract_output_delay ::set_output_delay
if {$failed} {
    puts "FAIL lane_abstract $corner: $sdc: $message"
    exit 1
}
if {$set_aside == 0} {
    puts "FAIL lane_abstract $corner: $sdc sets no port delay, so it is not the lane's constraint copy"
    exit 1
}
puts "lane_abstract: $set_aside port delay commands in $sdc set aside"
set_propagated_clock [all_clocks]
read_spef $spef

# Set aside the derates and the output load
# The model's checks carry no derate and no clock uncertainty, and its clock-to-output tables are anchored at the
# output net's own capacitance, with no external load.
unset_timing_derate
set outputs [get_ports -filter "direction == output" *]
set_load 0 $outputs
set clock [get_clocks clk]
set scene [sta::cmd_scene]
set file [open $output w]

# Time every output from the clk edge
set_output_delay 0 -clock $clock $outputs
set count 0
foreach port $outputs {
    set name [get_full_name $port]
    set net [get_nets [[[$block findBTerm $name] getNet] getName]]
    set capacitance [sta::capacitance_sta_ui [$net capacitance $scene max]]
    foreach transition {rise fall} {
        set ends [find_timing_paths -${transition}_to $port -path_delay max -group_path_count 1]
        if {![llength $ends]} {
            puts $file "$name clock_to_output $transition none"
            continue
        }
        set arrival [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
        puts $file [format "%s clock_to_output %s %.5f %.5f" $name $transition $arrival $capacitance]
        incr count
    }
}
unset_output_delay $outputs
puts "lane_abstract: $count clock-to-output arcs over [llength $outputs] outputs"

# Time every data input from an ideal clk edge with no external delay
# An input's setup value is its latest arrival at a check less the capture clock's latency, plus the setup time.
# Its hold value is the capture latency less the earliest arrival, plus the hold time. Every check sees the same
# clock uncertainty and no pessimism removal, so the path of least slack carries the largest value.
set inputs {}
foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] ne "clk"} {
        lappend inputs $port
    }
}
set_input_delay 0 -clock $clock $inputs
set count 0
set done 0
foreach port $inputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
        foreach {kind side} {setup max hold min} {
            set worst ""
            foreach end [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1] {
                if {![$end is_check]} continue
                set capture [$end target_clk_delay]
                set arrival [$end data_arrival_time]
                set value [expr {$kind eq "setup" ? $arrival - $capture : $capture - $arrival}]
                set value [sta::time_sta_ui [expr {$value + [$end margin]}]]
                if {$worst eq "" || $value > [lindex $worst 0]} {
                    set worst [list $value [get_full_name [$end pin]]]
                }
            }
            if {$worst eq ""} {
                puts $file "$name $kind $transition none"
                continue
            }
            puts $file [format "%s %s %s %.5f %s" $name $kind $transition {*}$worst]
            incr count
        }
    }
    incr done
    if {$done % 100 == 0} {
        puts "lane_abstract: $done of [llength $inputs] inputs timed"
    }
}
close $file
puts "lane_abstract: $count check arcs over [llength $inputs] inputs, written to $output"
