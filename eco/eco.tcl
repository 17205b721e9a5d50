# Hold and transition ECO on a routed layout
# Revision B runs it on revision A's final layout with B's constraints; revision A runs it as its last stage,
# with A's own (RFE_REVISION=A).
set revision [expr {[info exists ::env(RFE_REVISION)] ? $::env(RFE_REVISION) : "B"}]

# Read the slow and fast corners and the routed start layout
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(RFE_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(RFE_INPUT)
set block [ord::get_db_block]
set build $::env(RFE_BUILD)
file mkdir $build/final

# Set wire parasitics and routing layers
# Repairs estimate their new wires, and the tree's wires on M4 and up take M5's values as in the flow.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set top_layer [lindex [split $::env(RFE_LAYERS) -] 1]
set_routing_layers -signal $::env(RFE_LAYERS) -clock M4-$top_layer
set_global_routing_layer_adjustment $::env(RFE_LAYERS) 0.25

# Take the start layout's parasitics from its sign-off run, or else from its own final extraction
# Extracting in this session would drop the router's patches, and the router would then find them missing everywhere.
set spef_dir $::env(RFE_SPEF_DIR)
set flow_spef [file rootname $::env(RFE_INPUT)].spef
if {[file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]
        && [file mtime $spef_dir/SS.spef] >= [file mtime $::env(RFE_INPUT)]} {
    set spef(slow) $spef_dir/SS.spef
    set spef(fast) $spef_dir/FF.spef
} elseif {[file exists $flow_spef] && [file mtime $flow_spef] >= [file mtime $::env(RFE_INPUT)]} {
    set spef(slow) $flow_spef
    set spef(fast) $flow_spef
} else {
    error "no SPEF of $::env(RFE_INPUT) in $spef_dir or at $flow_spef"
}
puts "rfe: parasitics of the start layout from $spef(slow) and $spef(fast)"
foreach corner {slow fast} {
    read_spef -corner $corner $spef($corner)
}

# Read this revision's functional constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(RFE_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $spef($corner)
}
set_dont_use $::env(RFE_DONT_USE)

# Print setup and hold in functional mode at each corner, hold with scan_en free, and the slew and capacitance violations
proc report_figures {stage} {
    set_case_analysis 0 [get_ports scan_en]
    set setup {}
    set hold {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        lappend setup "$corner [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
        lappend hold "$corner [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
    }
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_count [sta::endpoint_violation_count min]
    unset_case_analysis [get_ports scan_en]
    set hold_scan [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set hold_scan_count [sta::endpoint_violation_count min]
    puts [format "rfe: %s: setup WNS %s ps, TNS %.1f ps; hold WNS %s ps, %d endpoints; with scan_en free %.1f ps, %d" \
        $stage [join $setup ", "] $tns [join $hold ", "] $hold_count $hold_scan $hold_scan_count]
    puts [format "rfe: %s: %d slew and %d capacitance violations" $stage [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}
report_figures "start"
report_check_types -max_slew -violators > $build/start_slew.txt

# Note each start cell's master, place, status and pins, each port's net, and the decap and fill cells
set fill {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        lassign [$inst getLocation] x y
        dict lappend fill $y [list $x [expr {$x + [$master getWidth]}] [$inst getName] $master [$inst getOrient]]
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    set start([$inst getName]) [list [$master getName] [$inst getLocation] [$inst getPlacementStatus] $pins [$inst getOrient]]
}
foreach bterm [$block getBTerms] {
    set port_net([$bterm getName]) [[$bterm getNet] getName]
}
set start_count [array size start]
set fill_masters {}
dict for {y cells} $fill {
    foreach cell $cells {
        set master [lindex $cell 3]
        dict set fill_masters [$master getName] [$master getWidth]
    }
}
puts "rfe: $start_count start cells, [dict size $fill_masters] decap and fill masters"

# Find the hardened lanes, if this level holds any
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rfe_lane"} {
        set box [$inst getBBox]
        lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Remove the decap and fill, and open the incremental global route at a level without lanes, or in an incremental
# round at a level with them
remove_fillers
set incremental [expr {[llength $lanes] && [info exists ::env(RFE_INCREMENTAL)] && $::env(RFE_INCREMENTAL)}]
if {![llength $lanes] || $incremental} {
    if {$incremental} {
        source flow/lift_crossings.tcl
        puts "rfe: [block_alternate_tracks $block $lanes] M7 tracks over the lanes blocked, every other one"
        set_global_routing_layer_adjustment M2 0.6
    }
    global_route -start_incremental
}

# Repair slew, capacitance and fanout to the constraints' limit (100 ps in revision A, 75 ps in B), the scan enable's net too
# The nets that a repair makes have no parasitics in this session (EST-0027: the start layout's SPEF cannot be mixed
# with estimates, EST-0104), so a new buffer's output net is timed without its wire. On top-14 such BUFx2 repeaters
# in front of lane crossings of about 110 um took 118 to 162 ps each once routed. At a level with lanes, buffers
# under x4 are kept out of the slew and setup repairs; hold repair may use them.
set weak_buffers {}
if {[llength $lanes]} {
    set weak_buffers [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*}]
    set_dont_use $weak_buffers
}
set_propagated_clock [all_clocks]
repair_design -slew_margin 10 -cap_margin 10
report_figures "after repair_design"
if {[llength $weak_buffers]} {
    unset_dont_use $weak_buffers
}

# Repair hold with scan_en free, so that the shift paths are repaired too
# Buffers are kept, not removed, because every start cell must stay in the layout.
# Revision B repairs to 10 ps: the lane's ECO repaired to +5.0 ps at FF in its own estimate, and routing its 6,157
# changed nets left -1.3 ps on one shift path once extracted.
# The top's closing rounds take theirs from RFE_HOLD_MARGIN_ECO, which make sets (flow/backend.mk).
set hold_margin [expr {[string match B* $revision] ? 10 : 5}]
if {[info exists ::env(RFE_HOLD_MARGIN_ECO)]} {
    set hold_margin $::env(RFE_HOLD_MARGIN_ECO)
}
puts "rfe: hold repaired to $hold_margin ps"
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -skip_buffer_removal
report_figures "after hold repair"
report_checks -path_delay min -group_path_count 20 -fields {slew cap} -digits 1 > $build/hold_after_repair.txt

# Recover functional setup where the repairs took it under 10 ps, to leave room for the new wires
set_case_analysis 0 [get_ports scan_en]
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 10.0} {
    if {[llength $weak_buffers]} {
        set_dont_use $weak_buffers
    }
    repair_timing -setup -setup_margin 10 -skip_buffer_removal
    if {[llength $weak_buffers]} {
        unset_dont_use $weak_buffers
    }
}
unset_case_analysis [get_ports scan_en]
report_figures "after setup repair"

# Repair hold once more after the setup repair, in the top's last closing round (RFE_HOLD_AFTER_SETUP)
# The setup repair sizes and buffers paths without regard to hold, so it can take endpoints that the hold repair above
# brought to the margin back below zero. The last round's hold is the one that the port-skew trim and the sign-off run
# inherit, so that round repairs hold again to the same margin, with a setup margin of 0 ps so that no setup endpoint
# is made to fail. The lane's rounds and the revision B rounds do not set it.
if {[info exists ::env(RFE_HOLD_AFTER_SETUP)] && $::env(RFE_HOLD_AFTER_SETUP)} {
    puts "rfe: hold repaired again to $hold_margin ps after the setup repair"
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -skip_buffer_removal
    report_figures "after the second hold repair"
}

# Sort the cells into new, resized and rewired
set added {}
set resized {}
set rewired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start($name)]} {
        lappend added $inst
        continue
    }
    lassign $start($name) master location status pins
    set now {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend now [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $inst
    } elseif {$now ne $pins} {
        lappend rewired $inst
    }
}
set removed [expr {$start_count + [llength $added] - [llength [$block getInsts]]}]
puts "rfe: [llength $added] cells added, [llength $resized] resized, [llength $rewired] rewired, $removed removed"
if {$removed} {
    error "$removed start cells were removed"
}

# Legalize with every unchanged start cell locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    if {[info exists start([$inst getName])] && $inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[catch {detailed_placement} message]} {
    # With every unchanged start cell locked, a resized cell in a full strip can find no site (DPL-0036 on top-34's
    # first round, a BUFx3 beside lane 0). Free the start cells in the 5 um bins round each new or resized cell (its
    # own and the eight beside it) and legalize again; the move count below still holds the level to 3%.
    puts "rfe: legalization with the start cells locked failed: $message"
    set bin [ord::microns_to_dbu 5.0]
    set near {}
    foreach inst [concat $added $resized] {
        lassign [$inst getLocation] x y
        set gx [expr {$x / $bin}]
        set gy [expr {$y / $bin}]
        for {set dx -1} {$dx <= 1} {incr dx} {
            for {set dy -1} {$dy <= 1} {incr dy} {
                dict set near [expr {$gx + $dx}],[expr {$gy + $dy}] 1
            }
        }
    }
    set still {}
    set freed 0
    foreach inst $locked {
        lassign [$inst getLocation] x y
        if {[dict exists $near [expr {$x / $bin}],[expr {$y / $bin}]]} {
            $inst setPlacementStatus PLACED
            incr freed
        } else {
            lappend still $inst
        }
    }
    set locked $still
    puts "rfe: $freed start cells near new or resized cells freed, legalizing again"
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the start cells that moved or turned, and stop above 3%
# Legalizing turns some resized cells in place (R180 to MX, MY to R0); on top-26's revision B ECO, 28 of them
# stood where they had been, so a list of moved cells alone left them out and the sign-off run's frozen check
# failed on them.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start($name)] && ([$inst getLocation] ne [lindex $start($name) 1]
            || [$inst getOrient] ne [lindex $start($name) 4])} {
        lappend moved $inst
    }
}
set share [expr {100.0 * [llength $moved] / $start_count}]
puts [format "rfe: %d of %d start cells moved or turned, %.2f%%" [llength $moved] $start_count $share]
set file [open $build/moved.txt w]
foreach inst $moved {
    puts $file [$inst getName]
}
close $file
if {$share > 3.0} {
    error "[llength $moved] start cells moved, over 3% of $start_count"
}

# Destroy the wires of every net whose pins changed or moved
set changed {}
foreach inst [concat $added $resized $rewired $moved] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getName] ne $port_net([$bterm getName])} {
        dict set changed [$net getName] $net
    }
}
set destroyed 0
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "rfe: [dict size $changed] nets changed, $destroyed routed wires destroyed"

# Put the start layout's decap and fill back wherever no new, resized or moved cell took its place
# The start layout was routed against these cells, and decap in new places would meet its M1 wires.
set taken {}
foreach inst [concat $added $resized $moved] {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped 0
dict for {y cells} $fill {
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    foreach cell $cells {
        lassign $cell left right name master orient
        set free 1
        foreach span $spans {
            if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
                set free 0
                break
            }
        }
        if {!$free} {
            incr dropped
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        incr restored
    }
}

# Fill the gaps beside the changed cells with plain fill, widest first
# filler_placement would also cover the restored cells, so the gaps are found and filled here. Decap would put
# M1 shapes under wires that stay.
set masters {}
foreach {name width} [lsort -stride 2 -index 1 -integer -decreasing $fill_masters] {
    if {![string match DECAP* $name]} {
        lappend masters [[ord::get_db] findMaster $name]
    }
}
set used {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[dict exists $taken [$box yMin]]} {
        dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set added_fill 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {![dict exists $taken $y]} continue
    set x [$box xMin]
    foreach span [concat [lsort -integer -index 0 [dict get $used $y]] [list [list [$box xMax] [$box xMax]]]] {
        lassign $span left right
        set limit [expr {min($left, [$box xMax])}]
        foreach master $masters {
            set width [$master getWidth]
            while {$x + $width <= $limit} {
                # Each revision's fill takes a name of its own, since revision A's closing stage added fill too.
                set inst [odb::dbInst_create $block $master ECO_FILL_${revision}_[incr added_fill]]
                if {$inst eq "NULL"} {
                    error "fill cell ECO_FILL_${revision}_$added_fill could not be created"
                }
                $inst setOrient [$row getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr x $width
            }
        }
        set x [expr {max($x, $right)}]
    }
}
puts "rfe: $restored decap and fill cells of the start layout restored, $dropped under changed cells, $added_fill fill cells added"
check_placement -verbose

# Route the changed nets
# At a level that holds lanes, the crossings over the lanes leave overflow on M3 that no iteration removes, and the
# top's incremental global route sat in the router's maze routing for an hour on top-13 and for ten minutes on
# top-14, where each was stopped. There, every net is routed globally as in the global route stage, with its ten
# iterations, and the guides across the lanes go up to M7. On top-14 the detailed route that followed undid most
# of the repairs' setup gain (-75.9 ps estimated, -325.6 ps extracted).
# A round with RFE_INCREMENTAL=1 at such a level keeps every unchanged net's wires instead, and routes the changed
# nets alone: the global route opened before the repairs is closed incrementally, and its guides are lifted and
# straightened as in a full round. The full rounds route every signal net again, which moved top-33's setup from
# +10.2 ps in its first closing round's estimate to -62.3 ps extracted. Guides made from each changed net's pins'
# box without a global route left the detailed router 118,275 markers after its first round on top-33. No rule of
# the flow sets RFE_INCREMENTAL yet: its tries on top-33 are in runs/top_fourteenth_route.rst.
puts "rfe: global route from [clock format [clock seconds] -format %T]"
if {$incremental} {
    global_route -end_incremental -allow_congestion -congestion_report_file $build/congestion.rpt
    # The guides are lifted and straightened through a guide file, as in a full round: with only the changed nets'
    # guides lifted from the database, top-33's second try lifted none, and a new crossing took 445 ps on 61.9 fF.
    set guides $build/route.guide
    write_guides $guides
    set columns [lane_strap_columns $block $lanes]
    lassign [lift_crossings $lanes $guides $columns] lifted left moved
    lassign [straighten_crossings $block $lanes $columns $guides] straightened blocked
    grt::clear_route_guides
    read_guides $guides
    puts "rfe: incremental global route of the changed nets, $lifted guides across the lanes moved to M7 ($moved off\
        a strap column), $left left below it, $straightened nets straightened; every other net's wires kept"
} elseif {[llength $lanes]} {
    pin_access
    # Without the crossings' spacing rule that top-32's layout carried (flow/lift_crossings.tcl), which the global
    # router would drop one net at a time once its iterations end; every other M7 track over the lanes is blocked
    # in its place, where the layout does not have those obstructions already
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq "rfe_crossing"} {
            $net setNonDefaultRule NULL
        }
    }
    source flow/lift_crossings.tcl
    puts "rfe: [block_alternate_tracks $block $lanes] M7 tracks over the lanes blocked, every other one"
    # M2 at 0.6, as in the flow's global route at such a level (flow/global_route.tcl)
    set_global_routing_layer_adjustment M2 0.6
    global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/congestion.rpt
    set guides $build/route.guide
    write_guides $guides
    set columns [lane_strap_columns $block $lanes]
    lassign [lift_crossings $lanes $guides $columns] lifted left moved
    lassign [straighten_crossings $block $lanes $columns $guides] straightened blocked
    grt::clear_route_guides
    read_guides $guides
    puts "rfe: $lifted guides across the lanes moved to M7 ($moved of them off a strap column), $left horizontal ones\
        left below it"
    puts "rfe: $straightened nets led round a lane straightened across it on M7, $blocked left"
    # Every other signal net is then routed from these guides, its old wires destroyed. With the unchanged nets'
    # wires kept, the detailed router began from about 20,000 markers on top-14 and top-15, and on top-15 it stopped
    # in its third round with DRT-1231 on a pin of an unchanged cell, on another cell in each of its tries; the
    # flow's own detailed route of top-15, from guides alone, began from 1,526.
    # Keep the clock tree's wires where the ECO left its nets alone
    # Routed again, the tree moved under the repairs: top-26's revision B ECO took the leaf net
    # clknet_leaf_72_clk_regs from 51.6 to 200.2 um of wire (299.8 ps at a clock pin at TT), and on trial 27a the
    # first closing round repaired hold to +5 ps on its start extraction and extracted -50.6 ps after routing.
    set destroyed 0
    set kept 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK" && ![dict exists $changed [$net getName]]} {
            incr kept
            continue
        }
        odb::dbWire_destroy $wire
        incr destroyed
    }
    puts "rfe: the wires of $destroyed routed signal nets destroyed, those of $kept unchanged clock nets kept"
} else {
    global_route -end_incremental -congestion_report_file $build/congestion.rpt
}
puts "rfe: detailed route from [clock format [clock seconds] -format %T]"
# -droute_end_iter 12, as in the flow's detailed route, or the value that RFE_ROUTE_ITERATIONS gives
# At the top, make gives 6, with which the router ends after its seventh round, the first of its stubborn-tiles rounds.
# In top-34's first closing round the router left two shorts (M6, M7) from its fifth round on, and the seventh took it
# from 25 GB to 42.8 GB of the machine's 47 GB (killed at 41.8 GB with the lane's sign-off run beside it); the later
# stubborn-tiles rounds are not run. Markers that the route leaves are in route_drc.rpt, from which the next stage,
# flow/reroute_markers.tcl, routes their nets again.
# The detailed router can stop with DRT-1231 on a pin without an access point, on a net that was not changed (top-14's
# revision B ECO, u_axi.g_queue[2].g_entry[4].entry_slot[3]/SE). The wires of every net on such a pin's cell are then
# destroyed too and the route runs again, at most three times; any other error stops the stage.
proc route_changed {build} {
    set block [ord::get_db_block]
    file delete -force $build/route_drc.rpt
    for {set try 1} {$try <= 3} {incr try} {
        set log $build/detailed_route_$try.log
        set command [list detailed_route -output_drc $build/route_drc.rpt -output_maze $build/maze.log \
            -droute_end_iter [expr {[info exists ::env(RFE_ROUTE_ITERATIONS)] ? $::env(RFE_ROUTE_ITERATIONS) : 12}] -verbose 1]
        if {![catch {tee -file $log $command} err]} {
            return
        }
        set file [open $log]
        set pins [regexp -all -line -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
        close $file
        if {![llength $pins]} {
            error "detailed route failed: $err"
        }
        set cells {}
        foreach {line pin} $pins {
            set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $name]]
            }
            if {$inst eq "NULL"} {
                error "DRT-1231 names $pin, whose cell $name is not in the layout"
            }
            dict set cells $name $inst
        }
        set destroyed 0
        dict for {name inst} $cells {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                    incr destroyed
                }
            }
        }
        puts "rfe: detailed route try $try stopped with DRT-1231 on [dict size $cells] cells ([join [dict keys $cells] {, }]);\
            $destroyed more routed wires destroyed"
    }
    error "detailed route stopped with DRT-1231 three times"
}
route_changed $build
check_antennas -report_file $build/antennas.txt
# A route that ends clean may write no report: an empty one then stands for it, for the stage that reroutes markers
if {![file exists $build/route_drc.rpt]} {
    close [open $build/route_drc.rpt w]
}
set file [open $build/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "rfe: detailed route left $markers violations, [clock format [clock seconds] -format %T]"

# Join the supplies
check_placement -verbose
global_connect
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open} {
    error "$open supply pins are not connected"
}

# Write the layout and its DEF before extraction, which drops the router's patches
write_db $::env(RFE_OUTPUT)
write_def [file rootname $::env(RFE_OUTPUT)].def

# Extract the new layout and report it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set extracted [file rootname $::env(RFE_OUTPUT)].spef
write_spef $extracted
foreach corner {slow fast} {
    read_spef -corner $corner $extracted
}
report_figures "revision $revision, extracted"
report_check_types -max_slew -violators > $build/final_slew.txt
