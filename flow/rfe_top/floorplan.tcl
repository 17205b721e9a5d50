# rfe_top floorplan

source flow/open.tcl
set dbu [$block getDefUnits]

# Find the lanes and SRAMs, in name order
proc by_name {a b} {
    return [string compare [$a getName] [$b getName]]
}
set lanes {}
set edge_banks {}
set bounds {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        rfe_lane { lappend lanes $inst }
        fakeram_256x128 { lappend edge_banks $inst }
        fakeram7_64x28 { lappend bounds $inst }
    }
}
set lanes [lsort -command by_name $lanes]
set edge_banks [lsort -command by_name $edge_banks]
set bounds [lsort -command by_name $bounds]
if {[llength $lanes] != 4 || [llength $edge_banks] != 4 || [llength $bounds] != 2} {
    error "expected four lanes, four edge-store banks and two bounds SRAMs"
}
proc size_of {inst} {
    global dbu
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [size_of [lindex $lanes 0]] lane_width lane_height
lassign [size_of [lindex $edge_banks 0]] bank_width bank_height
lassign [size_of [lindex $bounds 0]] bounds_width bounds_height

# Size the die from the lane column, the west column and the row buffer strip
set west_column 50.0
set channel 10.08
set strip 5.0
set end_gap 4.86
set margin 0.54
set die_width [expr {round(($west_column + $lane_width + $strip) / 0.216) * 0.216}]
set die_height [expr {round((4 * $lane_height + 3 * $channel + 2 * $end_gap) / 0.27) * 0.27}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
puts "rfe: die [format %.2f $die_width] x [format %.2f $die_height] um, lanes [format %.2f $lane_width] x [format %.2f $lane_height] um"

# Stack the lanes against the east edge, lane 0 at the north
set lane_x [expr {$die_width - $strip - $lane_width}]
set lane_y {}
foreach lane $lanes index {0 1 2 3} {
    set y [expr {$die_height - $end_gap - ($index + 1) * $lane_height - $index * $channel}]
    set y [expr {round($y / 0.27) * 0.27}]
    lappend lane_y $y
    place_macro -macro_name [$lane getName] -location [list $lane_x $y] -orientation R0
}

# Keep signal M6 0.2 um clear of each lane
# The detailed router left M6 shorts against a lane's obstruction on top-25, top-26 and top-26's revision B, each
# 21 nm inside the lane's west edge (x = 50.133 um against 50.112 um), where a net came down from its M7 crossing
# beside the lane. The lanes' pins are on M4 and M5.
set bloat [expr {round(0.2 * $dbu)}]
foreach lane $lanes {
    set box [$lane getBBox]
    odb::dbObstruction_create $block [[$db getTech] findLayer M6] [expr {[$box xMin] - $bloat}] \
        [expr {[$box yMin] - $bloat}] [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]
}

# Put each edge-store bank beside its lane, lanes 0 and 3's pins facing east and lanes 1 and 2's facing west
# The placer puts the edge stores of lanes 1 and 2 behind their banks, beside the AXI4 master and the dispatcher
# (579 and 518 of their cells west of the banks on top-23's layout, 1 and 76 in the gaps beside the banks). With
# their pins facing east, the banks' buses crossed over the bank on M6, the only horizontal layer free there, and
# the keep-out below lane 1's bank leaves them no way round to the south: top-23's first global route overflowed
# 301 times over that bank's east half, and its closing routes left all 151 markers where the bank meets the lane.
# Facing west on the same placement database, that global route's overflow over the bank fell to 98 (M4 95 and
# M6 51 in all, against 177 and 186). Lanes 0 and 3's edge stores stand mostly in the gaps north and south of
# their banks and in the strip beside the lane, and keep the plan's east-facing pins.
# Lanes 0 and 1's banks stand further west, so that the strip between bank and lane is wider: on top-28's final
# layout 69 of the 216 nets over 100 ps of slew ran into lane 0's and lane 1's 354 west pins on M4, or between
# repeaters beside them, through strips 8.1 um wide, routed two to three times their half-perimeter (43 of them at
# lane 0, 22 at lane 1). Lane 1's bank goes 6 um west (a 14.1 um strip); lane 0's bank keeps 6 um from the bounds
# SRAMs west of it, which stand against the die's west edge (a 10.6 um strip).
set bank_x {}
foreach index {0 1 2 3} {
    set gap [expr {$index in {0 1} ? 14.0 : 8.0}]
    set x [expr {$lane_x - $gap - $bank_width}]
    if {$index == 0} {
        set x [expr {max($x, 2.16 + $bounds_width + 6.0)}]
    }
    lappend bank_x [expr {round($x / 0.216) * 0.216}]
}
foreach bank $edge_banks y $lane_y x $bank_x index {0 1 2 3} {
    set y [expr {round(($y + ($lane_height - $bank_height) / 2) / 0.27) * 0.27}]
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation [expr {$index in {1 2} ? "R0" : "MY"}]
    puts "rfe: [$bank getName] at x = [format %.2f $x] um, [format %.2f [expr {$lane_x - $x - $bank_width}]] um from its lane"
}

# Put the bounds SRAMs in the north-west under the request pins, pins facing the dispatcher, the pair centred on
# the northmost row of VSS bumps (the specification's Power section: a bump every 50 um, VSS's offset by three
# quarters of a pitch). Against the die's north edge, the x table lay 45 um from the nearest VSS bump and dropped
# 2.16% on VSS in top-17's sign-off run, of which 1.5% was the core grid's at that corner.
set bump_pitch 50.0
set vss_row [expr {floor(($die_height - 0.75 * $bump_pitch) / $bump_pitch) * $bump_pitch + 0.75 * $bump_pitch}]
set y [expr {round(($vss_row + 1.5) / 0.27) * 0.27}]
foreach table $bounds {
    place_macro -macro_name [$table getName] -location [list 2.16 $y] -orientation MY
    set y [expr {round(($y - $bounds_height - 3.0) / 0.27) * 0.27}]
}
foreach inst [concat $lanes $edge_banks $bounds] {
    $inst setPlacementStatus FIRM
}

# Reserve the keep-out in the west column between lanes 1 and 2, left of centre
# The cluster beneath allows no cells and no routing on M1 to M7, so the grid below M8 stays out too.
set keepout_size 25.0
set keepout_y [expr {([lindex $lane_y 1] + [lindex $lane_y 2] + $lane_height) / 2 - $keepout_size / 2}]
set keepout [list 6.0 $keepout_y [expr {6.0 + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
set keepout_dbu [lmap value $keepout { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$keepout_dbu
}
puts "rfe: keep-out at [format {%.1f %.1f %.1f %.1f} {*}$keepout] um"

# Keep rows clear of the macro edges and the keep-out, and place taps
# cut_rows leaves the rows under a placement blockage, so the keep-out's rows are split by hand, with the halo on
# all four sides: rows that only touched its north and south edges kept cells against the obstruction, and
# top-17's closing stage left five router markers at its corners.
cut_rows -halo_width_x 1.08 -halo_width_y 1.08
lassign [lmap value $keepout { expr {round($value * $dbu)} }] west south east north
set halo [expr {round(1.08 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $south - $halo || [$box yMin] >= $north + $halo || [$box xMax] <= $west - $halo
        || [$box xMin] >= $east + $halo} continue
    set site [$row getSite]
    set pitch [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set count [$row getSiteCount]
    set name [$row getName]
    set orient [$row getOrient]
    set west_count [expr {max(0, ($west - $halo - $origin_x) / $pitch)}]
    set east_start [expr {min($count, int(ceil(($east + $halo - $origin_x) / double($pitch))))}]
    odb::dbRow_destroy $row
    if {$west_count > 0} {
        odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_count $pitch
    }
    if {$east_start < $count} {
        odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east_start * $pitch}] $origin_y $orient HORIZONTAL \
            [expr {$count - $east_start}] $pitch
    }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Swap the flops for scan flops
source flow/scan_replace.tcl

# Place each fill-data copy in the two rows beside lane 1's or lane 2's fill pins, its clock gate in the row above
# Each register feeds two lanes' pins, 120 um apart on their north edges, and takes its data from the AXI4 master's
# register, which feeds both copies, so the placer gains little by moving it toward either pin: on top-24's layout
# the copy for lanes 0 and 1 spread over the channels north and south of lane 1 (-97.6 ps at SS into lane 0's
# pins in its sign-off run, and 252.7 ps of slew on its gated tree). Beside lane 1, copy 0 reaches lane 0's pins
# across lane 0 (110 um on M7); lane 0's pins face the die's edge, where the 4.3 um strip holds no copy and its
# wires. Copy 1 stands beside lane 2 and reaches lane 3's pins across lane 2, so that both copies stay near the
# AXI4 master's registers (y = 209 to 284 um): with copy 1 beside lane 3, top-25's first global route overflowed
# 135, 1,066 and 984 times on M2, M4 and M6, all of it in the west column (top-24: 5, 80 and 99). Placed here the
# registers stay put (FIRM) through placement and every later stage; the long wires from the AXI4 master end at
# them, on register-to-register paths that have the whole cycle.
proc free_sites {row west east} {
    # Site index ranges of a row between west and east (DBU) that no placed cell covers
    global block
    set box [$row getBBox]
    set pitch [[$row getSite] getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set used {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set b [$inst getBBox]
        if {[$b yMin] >= [$box yMax] || [$b yMax] <= [$box yMin] || [$b xMax] <= $west || [$b xMin] >= $east} continue
        lappend used [list [expr {([$b xMin] - $origin_x) / $pitch}] [expr {([$b xMax] - $origin_x + $pitch - 1) / $pitch}]]
    }
    return [list $origin_x $pitch [lsort -integer -index 0 $used]]
}
set copy_cells 0
foreach index {0 1} {
    set lane [lindex $lanes [expr {$index + 1}]]
    set y [lindex $lane_y [expr {$index + 1}]]
    # The two rows nearest the lane's north edge, and the next one for the gate
    set north [expr {round(($y + $lane_height) * $dbu)}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $north && [$box xMin] < [[$lane getBBox] xMax] && [$box xMax] > [[$lane getBBox] xMin]} {
            lappend rows [list [$box yMin] $row]
        }
    }
    set rows [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]
    if {[llength $rows] < 3} { error "fewer than three rows north of [$lane getName]" }
    # The copy's registers in the order of their pins, west to east
    set pins [dict create]
    foreach pin [$lane getITerms] {
        if {[regexp {^fill_data\\?\[([0-9]+)\\?\]$} [[$pin getMTerm] getName] -> bit]} {
            set b [$pin getBBox]
            dict set pins $bit [expr {([$b xMin] + [$b xMax]) / 2}]
        }
    }
    set flops {}
    foreach inst [$block getInsts] {
        if {![regexp {^lane_fill_data\\?\[([0-9]+)\\?\]} [$inst getName] -> bit] || $bit / 256 != $index} continue
        if {![dict exists $pins [expr {$bit % 256}]]} { error "[$lane getName] has no pin fill_data\[[expr {$bit % 256}]\]" }
        lappend flops [list [dict get $pins [expr {$bit % 256}]] $inst]
    }
    if {[llength $flops] != 160} { error "[llength $flops] fill-data registers in copy $index, expected 160" }
    set flops [lsort -integer -index 0 $flops]
    # Alternate rows, each register at its pin or as near east of its row's last one as the free sites allow
    set lane_west [[$lane getBBox] xMin]
    set lane_east [[$lane getBBox] xMax]
    set sum_x 0
    foreach row_index {0 1} {
        set row [lindex $rows $row_index]
        lassign [free_sites $row $lane_west $lane_east] origin_x pitch used
        set next 0
        set mine {}
        for {set k $row_index} {$k < [llength $flops]} {incr k 2} { lappend mine [lindex $flops $k] }
        foreach entry $mine {
            lassign $entry pin_x inst
            set width [expr {[[$inst getMaster] getWidth] / $pitch}]
            set site [expr {max($next, round(($pin_x - [[$inst getMaster] getWidth] / 2 - $origin_x) / double($pitch)))}]
            # Step past placed cells
            set moved 1
            while {$moved} {
                set moved 0
                foreach range $used {
                    lassign $range from to
                    if {$site < $to && $site + $width > $from} { set site $to; set moved 1 }
                }
            }
            set x [expr {$origin_x + $site * $pitch}]
            if {$x + [[$inst getMaster] getWidth] > [[$row getBBox] xMax]} { error "no room for [$inst getName] in [$row getName]" }
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            lappend used [list $site [expr {$site + $width}]]
            set next [expr {$site + $width}]
            incr sum_x $x
            incr copy_cells
        }
    }
    # The gate above the middle of its registers
    set gate NULL
    foreach name [list "g_fill_pair\\\[$index\\\].u_gate.u_cell" "g_fill_pair\[$index\].u_gate.u_cell"] {
        if {$gate eq "NULL"} { set gate [$block findInst $name] }
    }
    if {$gate eq "NULL"} { error "no clock gate for fill-data copy $index" }
    set row [lindex $rows 2]
    lassign [free_sites $row $lane_west $lane_east] origin_x pitch used
    set width [expr {[[$gate getMaster] getWidth] / $pitch}]
    set site [expr {round(($sum_x / 160.0 - $origin_x) / double($pitch))}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach range $used {
            lassign $range from to
            if {$site < $to && $site + $width > $from} { set site $to; set moved 1 }
        }
    }
    $gate setOrient [$row getOrient]
    $gate setLocation [expr {$origin_x + $site * $pitch}] [[$row getBBox] yMin]
    $gate setPlacementStatus FIRM
    incr copy_cells
    puts [format "rfe: fill-data copy %d beside %s in rows at y %.2f and %.2f um, gate at x %.2f um" $index [$lane getName] \
        [expr {[[[lindex $rows 0] getBBox] yMin] / double($dbu)}] [expr {[[[lindex $rows 1] getBBox] yMin] / double($dbu)}] \
        [expr {($origin_x + $site * $pitch) / double($dbu)}]]
}
puts "rfe: $copy_cells fill-data copy cells placed"

# Build the mesh up to M9 and join the lanes' M6 straps from M7
# The kit's rules give M8 and M9 no resistance, and the drop analysis stops without one.
set_layer_rc -layer M8 -resistance 0.0084
set_layer_rc -layer M9 -resistance 0.0089
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps are 10.8 um apart. The lanes draw their current through them from their own M6 straps, and at 21.6 um
# (which had left the dispatch and fill trunks over the lanes more of the layer's tracks) the top's drop at the
# lanes was 3.4% in a trial of signoff's drop analysis on the placed top, against 1.0% at 10.8 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signals at the top, so their straps are as wide as the rules allow below two cuts (1.6 um),
# 1.0 um apart as the spacing table wants at that width, and dense: with 1.6 um straps 20 and 25 um apart, the
# current spreading from each bump's feed points gave 1.7% of drop among the cells (first routed top's placement).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 6.25 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches on V6 and V8, since the default arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells rfe_lane -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
# The bounds SRAMs' M4 rails met the core's M5 stripes at two points a rail, under one M6 strap and one M7 strap
# at the die's west edge, and the first routed top dropped 5.15% (VDD) and 7.84% (VSS) there. Their own grid
# crosses the rails with M5 stripes at 1.08 um and adds M6 and M7 straps over them at a quarter of the core's
# pitches, on the core's tracks: 0.55% at these SRAMs in the trial above.
define_pdn_grid -name bounds -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid bounds -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid bounds -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.513
add_pdn_stripe -grid bounds -layer M7 -width 0.544 -spacing 0.256 -pitch 2.7 -offset 2.0
add_pdn_connect -grid bounds -layers {M4 M5}
add_pdn_connect -grid bounds -layers {M5 M6}
add_pdn_connect -grid bounds -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid bounds -layers {M7 M8}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
connect_supplies

# Place pins by interface
# Each lane's row ports stand beside it in the lane's own pin order, north to south.
# An ordered group is placed from the south end of an edge, hence the reversed lists.
foreach index {0 1 2 3} y [lreverse $lane_y] lane [lreverse $lanes] {
    set index [expr {3 - $index}]
    set names [list "row_valid\[$index\]" "row_ready\[$index\]" "row_last\[$index\]"]
    for {set bit 11} {$bit >= 0} {incr bit -1} { lappend names "row_tag\[[expr {12 * $index + $bit}]\]" }
    for {set bit 239} {$bit >= 0} {incr bit -1} { lappend names "row_data\[[expr {240 * $index + $bit}]\]" }
    set_io_pin_constraint -region right:$y-[expr {$y + $lane_height}] -group -order -pin_names [lreverse $names]
}
set north {}
set west {}
set south {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND} || $name in {clk rst_n}} continue
    switch -glob $name {
        req_* { lappend north $name }
        axi_* { lappend west $name }
        lite_* - scan_* { lappend south $name }
    }
}
# No port stands beside the keep-out, whose blockage on M1 to M7 gave the AXI ports there the west column's
# worst global-route congestion (first global route against the lane's final views).
set port_gap [list [expr {$keepout_y - 4.0}] [expr {$keepout_y + $keepout_size + 4.0}]]
# clk enters at mid-height, as the plan's floorplan has it, west of the keep-out; below the port gap it stood 18.5 um
# from mid-height, and the floorplan check failed on it from top-24 to top-34 (top-29 alone had it at mid-height).
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$die_height / 2.0}]] -pin_size {0.024 0.192}
# rst_n enters just north of the keep-out's port gap, beside the dispatcher's req_ready register, which takes it
# directly, and the AXI4 master, whose AR valid and R ready take it too. From the north end of the west edge it ran
# 183 um to req_ready on top-23's layout: -78.9 ps at SS in its sign-off run.
place_pin -pin_name rst_n -layer M4 -location [list 0 [expr {[lindex $port_gap 1] + 2.0}]] -pin_size {0.024 0.192}
# The request pins stay above the west column: placed above lane 0 (x = 71 to 90 um on top-16), their nets ran
# west along the 4.8 um strip north of the lane, where top-16's closing stage left 722 of its 766 router markers.
set_io_pin_constraint -region top:0-$west_column -pin_names $north
set_io_pin_constraint -region left:* -pin_names $west
set_io_pin_constraint -region bottom:0-[expr {$west_column + 40.0}] -pin_names $south
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.192 \
    -exclude left:[format %.2f [lindex $port_gap 0]]-[format %.2f [lindex $port_gap 1]]

# Save
puts "rfe: [llength [$block getInsts]] instances after taps"
write_db $::env(RFE_OUTPUT)
