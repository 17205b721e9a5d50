# rfe_lane floorplan

source flow/open.tcl
set dbu [$block getDefUnits]

# Measure the netlist
set macro_area 0.0
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match DFFHQN* [$master getName]]} {
        incr flops
    }
}
puts "rfe: [llength [$block getInsts]] instances, $flops flops, cell area [format %.0f $cell_area] um2, macro area [format %.0f $macro_area] um2"

# Size the core for 50% utilization at a height of 110 um
# Scan flops add 0.073 um2 each, and buffers, taps and repair about 12% of the cell area by the end of placement.
set utilization 0.50
set growth 1.12
set core_height 109.08
set expected_area [expr {($cell_area + 0.0729 * $flops) * $growth + $macro_area}]
set core_width [expr {max(130.0, $expected_area / $utilization / $core_height)}]
set core_width [expr {round($core_width / 0.216) * 0.216}]
set margin 0.54
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
puts "rfe: die [format %.2f $die_width] x [format %.2f $die_height] um"

# Find the SRAMs
set banks {}
set tags {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend banks $inst }
        fakeram7_64x28 { lappend tags $inst }
    }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 4 || [llength $tags] != 1} {
    error "expected four banks and one tag SRAM, found [llength $banks] and [llength $tags]"
}
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]

# Place the bank pairs, pins facing each other across the channel
# Banks 0 and 1 form the western pair and 2 and 3 the eastern one, so that the merge strip at the east edge sees all four.
set channel 14.04
set pair_gap 6.48
set intake [expr {round(0.19 * $core_width / 0.216) * 0.216}]
set bank_y [expr {$margin + round(($core_height - $bank_height) / 2 / 0.27) * 0.27}]
set pair_x [list [expr {$margin + $intake}] \
    [expr {$margin + $intake + 2 * $bank_width + $channel + $pair_gap}]]
foreach pair {0 1} {
    set x [lindex $pair_x $pair]
    set west [lindex $banks [expr {2 * $pair}]]
    set east [lindex $banks [expr {2 * $pair + 1}]]
    place_macro -macro_name [$west getName] -location [list $x $bank_y] -orientation MY
    place_macro -macro_name [$east getName] -location [list [expr {$x + $bank_width + $channel}] $bank_y] -orientation R0
}
set merge_x [expr {[lindex $pair_x 1] + 2 * $bank_width + $channel}]
puts "rfe: intake [format %.1f $intake] um, merge strip [format %.1f [expr {$die_width - $merge_x}]] um"

# Place the tag SRAM in the intake, pins facing the lookup logic to its west
set tag [lindex $tags 0]
set tag_width [expr {[[$tag getMaster] getWidth] / double($dbu)}]
set tag_x [expr {$margin + round(max(6.0, $intake - $tag_width - 8.0) / 0.216) * 0.216}]
set tag_y [expr {$bank_y + round(0.55 * $bank_height / 0.27) * 0.27}]
place_macro -macro_name [$tag getName] -location [list $tag_x $tag_y] -orientation R0
foreach inst [concat $banks $tags] {
    $inst setPlacementStatus FIRM
}

# Keep rows clear of the SRAM edges and place taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 -halo_width_y 1.08

# Swap the flops for scan flops
source flow/scan_replace.tcl

# Build the grid, with M6 straps as the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The tag SRAM's M4 rails met the core's M5 stripes at two points a net, and its whole current ran along those
# stripes to one M6 strap: 1.67% of drop there against 0.5% elsewhere. Its own grid crosses the rails with M5
# stripes at 1.08 um, each joined to the M6 straps above.
define_pdn_grid -name tags -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid tags -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6}
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
connect_supplies

# Place pins by interface
# Row pins keep the top's port order from north to south, so that the top's strip buffers line up with them.
# An ordered group is placed from the south end of an edge, hence the reversed list.
set row_pins [list row_valid row_ready row_last]
for {set bit 11} {$bit >= 0} {incr bit -1} { lappend row_pins "row_tag\[$bit\]" }
for {set bit 239} {$bit >= 0} {incr bit -1} { lappend row_pins "row_data\[$bit\]" }
set west_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[string match fill_* $name]} {
        lappend north_pins $name
    } elseif {![string match row_* $name] && $name ne "clk"} {
        lappend west_pins $name
    }
}
set mid [expr {$die_height / 2}]
place_pin -pin_name clk -layer M4 -location [list 0 $mid] -pin_size {0.024 0.192}
set_io_pin_constraint -region right:* -group -order -pin_names [lreverse $row_pins]
set_io_pin_constraint -region top:* -pin_names $north_pins
set_io_pin_constraint -region left:* -pin_names $west_pins
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.192

# Save
puts "rfe: [llength [$block getInsts]] instances after taps"
write_db $::env(RFE_OUTPUT)
