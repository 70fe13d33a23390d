# ------------------------------------------------------------------
# scan.tcl
# Scan flop replacement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage taps

set scan_enable [[[block] findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives no net"
}

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------

# Every clock gate takes its test enable from scan_en in the RTL
set gates 0
foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
        error "clock gate [plain_name $inst] has SE off scan_en"
    }
    incr gates
}
puts "scan: $gates clock gates on scan_en"

# ------------------------------------------------------------------
# Flop replacement
# ------------------------------------------------------------------

# DFFHQNx<n> keeps its drive and threshold as SDFHx<n>. SI stays open
# until the chains are stitched after placement.
set flops {}
foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $name]} {
        error "[plain_name $inst] is a $name, which has no scan replacement"
    }
}

foreach old $flops {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$old getMaster] getName] -> drive vt
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
        error "no SDFHx${drive}_ASAP7_75t_$vt for [plain_name $old]"
    }
    set name [$old getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$old findITerm $pin] getNet]
    }
    set group [$old getGroup]
    lassign [$old getLocation] x y
    set orientation [$old getOrient]
    set status [$old getPlacementStatus]

    $old rename "${name}_replaced"
    set new [odb::dbInst_create [block] $master $name]
    foreach pin {D CLK QN} {
        [$new findITerm $pin] connect [dict get $nets $pin]
    }
    [$new findITerm SE] connect $scan_enable
    $new setOrient $orientation
    $new setLocation $x $y
    $new setPlacementStatus $status
    if {$group ne "NULL"} {
        $group addInst $new
    }
    odb::dbInst_destroy $old
}
puts "scan: [llength $flops] flops replaced by SDFH"

global_connect

save_stage scan
