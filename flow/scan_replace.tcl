# Scan flop replacement

# Replace each DFFHQN by the SDFH of the same drive and threshold voltage, keeping its name
# swapMaster refuses masters with more pins, so the flop is made afresh on the same nets.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} continue
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
        lappend others [$inst getName]
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "rfe: $swapped flops replaced by scan flops"
if {[llength $others]} {
    error "sequential cells without a scan twin: [lrange $others 0 9]"
}
