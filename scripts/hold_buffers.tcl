# ------------------------------------------------------------------
# hold_buffers.tcl
# Hold buffer classes and scan links
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

if {![info exists ::env(CHECK_ODB)] || ![file isfile $::env(CHECK_ODB)]} {
    puts "FAIL: no database at [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : {CHECK_ODB (unset)}}]"
    exit 1
}

# Nothing here is timed, so the database alone serves
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_DAMAGE)]} {
    source $::env(CHECK_DAMAGE)
}
puts "database: $::env(CHECK_ODB)"
puts "parasitics: none, nothing is timed"

# ------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------

# repair_timing names its hold buffers hold<N> inside the module of the
# endpoint. The flops named hold_* in capture and the shaping tables are
# design registers and do not match.
set hold_pattern {(^|/)hold[0-9]+$}

set master_kinds {}
proc master_kind {master} {
    global master_kinds
    set name [$master getName]
    if {[dict exists $master_kinds $name]} { return [dict get $master_kinds $name] }
    if {[$master isBlock]} {
        set kind macro
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        set kind physical
    } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $name]} {
        set kind flop
    } elseif {[string match ICG* $name]} {
        set kind clock_gate
    } elseif {[regexp {^(BUF|HB)} $name]} {
        set kind buffer
    } else {
        set kind gate
    }
    dict set master_kinds $name $kind
    return $kind
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

set hold_buffers {}
set hold_masters {}
set placed_cells 0
set unplaced_cells 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set kind [master_kind $master]
    if {$kind ni {macro physical}} {
        if {[$inst isPlaced]} { incr placed_cells } else { incr unplaced_cells }
    }
    if {![regexp $hold_pattern [plain_name $inst]]} continue
    if {$kind ne "buffer"} {
        fail "[plain_name $inst] is named as a hold buffer but its master is [$master getName]"
        continue
    }
    dict set hold_buffers [$inst getId] $inst
    dict incr hold_masters [$master getName]
}

# ------------------------------------------------------------------
# Hold buffer loads
# ------------------------------------------------------------------

# Pins reached through chains of hold buffers, as {kind detail}: si, d,
# macro <pin group>, gate, port or other <master pin>
set reached {}
proc final_loads {buffer} {
    global reached hold_buffers
    set id [$buffer getId]
    if {[dict exists $reached $id]} { return [dict get $reached $id] }
    dict set reached $id {}
    set loads {}
    set net [output_net $buffer]
    if {$net eq "NULL"} {
        dict set reached $id {{other unconnected}}
        return {{other unconnected}}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend loads {port {}} }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $hold_buffers [$inst getId]]} {
            lappend loads {*}[final_loads $inst]
            continue
        }
        set master [$inst getMaster]
        switch [master_kind $master] {
            macro {
                regsub {\[[0-9]+\]$} $pin {} group
                lappend loads [list macro $group]
            }
            flop {
                if {$pin eq "SI"} {
                    lappend loads {si {}}
                } elseif {$pin eq "D"} {
                    lappend loads {d {}}
                } else {
                    lappend loads [list other "flop $pin"]
                }
            }
            gate - buffer { lappend loads {gate {}} }
            default { lappend loads [list other "[$master getName] $pin"] }
        }
    }
    if {![llength $loads]} { set loads {{other unloaded}} }
    set loads [lsort -unique $loads]
    dict set reached $id $loads
    return $loads
}

set classes {scan_in_only scan_in_shared macro flop_d gate_input port other}
set class_counts {}
foreach class $classes { dict set class_counts $class 0 }
set macro_groups {}
set other_loads {}
dict for {id buffer} $hold_buffers {
    set loads [final_loads $buffer]
    set kinds [lsort -unique [lmap load $loads { lindex $load 0 }]]
    if {$kinds eq "si"} {
        set class scan_in_only
    } elseif {"si" in $kinds} {
        set class scan_in_shared
    } elseif {"macro" in $kinds} {
        set class macro
        foreach load $loads {
            lassign $load kind group
            if {$kind eq "macro"} { dict incr macro_groups $group }
        }
    } elseif {"d" in $kinds} {
        set class flop_d
    } elseif {"gate" in $kinds} {
        set class gate_input
    } elseif {"port" in $kinds} {
        set class port
    } else {
        set class other
        foreach load $loads { dict incr other_loads [lindex $load 1] }
    }
    dict incr class_counts $class
}

# ------------------------------------------------------------------
# Scan links
# ------------------------------------------------------------------

# Each SI pin is traced back through buffers to the QN pin of a flop or
# to an input port. An inverter or gate on the way is not a scan link
# that this check knows, so it fails rather than guess.
proc trace_scan_in {flop} {
    global hold_buffers
    set hold 0
    set net [[$flop findITerm SI] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list error "SI of [plain_name $flop] is unconnected"]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $hold] }
            }
            return [list error "SI of [plain_name $flop] has no driver on [$net getName]"]
        }
        set inst [$driver getInst]
        set pin [[$driver getMTerm] getName]
        set kind [master_kind [$inst getMaster]]
        if {$kind eq "flop" && $pin in {QN Q}} {
            return [list flop $inst $hold]
        }
        if {$kind ne "buffer"} {
            return [list error "SI of [plain_name $flop] is driven by [[$inst getMaster] getName] pin $pin ([plain_name $inst])"]
        }
        if {[dict exists $hold_buffers [$inst getId]]} { set hold 1 }
        set net [input_net $inst]
    }
    return [list error "SI of [plain_name $flop] passes more than 64 buffers"]
}

proc clock_net_id {flop} {
    set clock [$flop findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return "" }
    return [[$clock getNet] getId]
}

set links {}
foreach class {same_leaf different_leaf from_port} {
    dict set links $class [dict create links 0 hold 0]
}
set scan_flops 0
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr scan_flops
    set trace [trace_scan_in $inst]
    switch [lindex $trace 0] {
        error {
            fail [lindex $trace 1]
            continue
        }
        port {
            set class from_port
        }
        flop {
            set leaf [clock_net_id $inst]
            set class [expr {$leaf ne "" && $leaf eq [clock_net_id [lindex $trace 1]] ? "same_leaf" : "different_leaf"}]
        }
    }
    dict update links $class counts {
        dict incr counts links
        dict incr counts hold [lindex $trace 2]
    }
}
if {!$scan_flops} {
    fail "no SDFH flop in the database"
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

puts "hold buffers are instances named hold<N>, classed by the pins they reach through other hold buffers"
puts "precedence: [join $classes {, }]"
dict for {class count} $class_counts {
    puts [format "hold_class     %-16s %6d" $class $count]
}
foreach group [lsort [dict keys $macro_groups]] {
    puts [format "hold_macro_pin %-16s %6d" $group [dict get $macro_groups $group]]
}
foreach load [lsort [dict keys $other_loads]] {
    puts [format "hold_other     %-16s %6d" [string map {" " _} $load] [dict get $other_loads $load]]
}
puts [format "hold_total     %-16s %6d" all [dict size $hold_buffers]]

puts [format "scan_link      %-16s %6s %6s" class links hold]
set link_total 0
dict for {class counts} $links {
    puts [format "scan_link      %-16s %6d %6d" $class [dict get $counts links] [dict get $counts hold]]
    incr link_total [dict get $counts links]
}
puts [format "scan_link      %-16s %6d" all $link_total]
puts [format "scan_flops     %-16s %6d" SDFH $scan_flops]

puts [format "cells_placed   %-16s %6d" standard $placed_cells]
if {$unplaced_cells} {
    puts [format "cells_unplaced %-16s %6d" standard $unplaced_cells]
}
foreach master [lsort [dict keys $hold_masters]] {
    puts [format "hold_master    %-24s %6d" $master [dict get $hold_masters $master]]
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {[llength $failures]} {
    puts "hold_buffers: [llength $failures] failures"
    exit 1
}
puts "hold_buffers: passed"
