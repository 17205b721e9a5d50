# Scan chain stitching

source flow/open.tcl

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Sort the scan flops by clock
set by_clock [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend by_clock [clock_source [$inst findITerm CLK]] $inst
}
dict for {clock flops} $by_clock {
    puts "rfe: [llength $flops] scan flops on '$clock'"
}

# Find the edge of the scan ports: bands of flops stand across it, and each chain snakes away from it and back
set die [$block getDieArea]
set port_box [[lindex [[$block findBTerm "scan_out\[0\]"] getBPins] 0] getBBox]
set distances [dict create \
    west [expr {[$port_box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$port_box xMax]}] \
    south [expr {[$port_box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$port_box yMax]}]]
set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
set band_axis [expr {$edge in {west east} ? 1 : 0}]
set snake_axis [expr {1 - $band_axis}]
set from_far [expr {$edge in {east north}}]
puts "rfe: scan ports on the $edge edge"
proc by_axis {axis a b} {
    return [expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}]
}
proc port_position {index axis} {
    global block
    set box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
    return [expr {$axis ? [$box yMin] : [$box xMin]}]
}

# Deal each clock's flops to its chains in bands, in the order of the chains' ports along the edge
set chain_clocks $::env(RFE_CHAINS)
set chains [dict create]
foreach clock [lsort -unique $chain_clocks] {
    if {![dict exists $by_clock $clock]} { error "no scan flops on $clock" }
    set indices [lsearch -all $chain_clocks $clock]
    set indices [lsort -command [list apply {{axis a b} {expr {[port_position $a $axis] - [port_position $b $axis]}}} $band_axis] $indices]
    set flops [lsort -command [list by_axis $band_axis] [dict get $by_clock $clock]]
    set count [llength $indices]
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    foreach index $indices slice [lsearch -all [lrepeat $count x] x] {
        set band [lrange $flops [expr {$slice * $size}] [expr {($slice + 1) * $size - 1}]]
        set ordered {}
        set rows [expr {max(2, 2 * int(ceil([llength $band] / 400.0)))}]
        set row_size [expr {int(ceil([llength $band] / double($rows)))}]
        for {set row 0} {$row < $rows} {incr row} {
            set members [lrange $band [expr {$row * $row_size}] [expr {($row + 1) * $row_size - 1}]]
            set members [lsort -command [list by_axis $snake_axis] $members]
            if {($row % 2) != $from_far} { set members [lreverse $members] }
            lappend ordered {*}$members
        }
        dict set chains $index $ordered
    }
}
foreach clock [dict keys $by_clock] {
    if {$clock ni $chain_clocks} { error "scan flops on '$clock' have no chain" }
}

# Keep a synchronizer's first stage off the end of a chain
# Such a flop takes an input port through buffers and inverters alone, and feeds one other flop's D and nothing else.
proc through_buffers {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {$current eq "NULL"} continue
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    if {$net eq "NULL"} { return 0 }
    set loads [lmap iterm [through_buffers [[$inst findITerm QN] getNet]] {
        expr {[[$iterm getMTerm] getName] eq "SI" ? [continue] : $iterm}
    }]
    return [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"}]
}

# Put a buffer between a scan port and a net, beside the port
proc port_buffer {bterm net name} {
    global block db
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set port_net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
    } else {
        # Drop the tie cell that held the port low, unless it still holds other constant pins
        # Synthesis shares one tie net between every constant output and macro input, so only the port leaves it.
        $bterm disconnect
        set loads [lmap iterm [$port_net getITerms] {
            expr {[string match TIE* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
        }]
        if {![llength $loads] && ![llength [$port_net getBTerms]]} {
            foreach iterm [$port_net getITerms] {
                set tie [$iterm getInst]
                $iterm disconnect
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $port_net
        }
        set port_net [odb::dbNet_create $block "[$bterm getName]_port"]
        $bterm connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    }
}

# Stitch each chain from scan_in to scan_out, and record its order in a file and in the database
set record [open $::env(RFE_BUILD)/scan_chains.txt w]
dict for {index flops} [lsort -stride 2 -integer -index 0 $chains] {
    # A chain over the limit is stitched all the same, so that placement goes on, and the floorplan check fails it.
    if {[llength $flops] > 1600} {
        puts "rfe: warning, chain $index holds [llength $flops] flops, over the limit of 1600"
    }
    set last [lindex $flops end]
    if {[first_stage $last]} {
        set flops [linsert [lrange $flops 0 end-1] end-1 $last]
    }
    set net [odb::dbNet_create $block "scan_chain_${index}_in"]
    port_buffer [$block findBTerm "scan_in\[$index\]"] $net "scan_in_buffer_$index"
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_net_[$inst getId]"]
            [$inst findITerm QN] connect $net
        }
    }
    port_buffer [$block findBTerm "scan_out\[$index\]"] $net "scan_out_buffer_$index"
    set header "chain $index clock [lindex $chain_clocks $index] length [llength $flops] scan_in\[$index\] scan_out\[$index\]"
    set names [lmap inst $flops { $inst getName }]
    puts $record $header
    foreach name $names {
        puts $record "  $name"
    }
    odb::dbStringProperty_create $block "scan_chain_$index" [join [concat [list $header] $names] \n]
    puts "rfe: chain $index on [lindex $chain_clocks $index], [llength $flops] flops"
}
close $record

connect_supplies
write_db $::env(RFE_OUTPUT)
