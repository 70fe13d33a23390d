# ------------------------------------------------------------------
# global_place.tcl
# Global placement and scan chain stitching
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage scan

set_dont_use $dont_use_cells

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

# One tie cell per load, placed next to it
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell pin
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$cell/$pin
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock  $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

global_placement -density $place_density {*}$global_placement_options
estimate_parasitics -placement

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# The single flop that a flop's output reaches through a few gates of
# fanout one, which covers the reset gating inside sync_2ff
proc successor_flop {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} break
        set load [lindex $loads 0]
        set cell [$load getInst]
        if {[string match SDFH* [[$cell getMaster] getName]]} {
            if {[[$load getMTerm] getName] eq "D"} { return $cell }
            break
        }
        set outputs {}
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal]} { lappend outputs $iterm }
        }
        if {[llength $outputs] != 1} break
        set net [[lindex $outputs 0] getNet]
        if {$net eq "NULL"} break
    }
    error "synchronizer stage [plain_name $inst] does not feed exactly one flop"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Flops in rows of scan_row_height, snaking across each row
proc snake {flops upward} {
    global scan_row_height
    set rows {}
    foreach inst $flops {
        lassign [centre $inst] x y
        dict lappend rows [expr {int($y / $scan_row_height)}] [list $x $inst]
    }
    set order [lsort -integer [dict keys $rows]]
    if {!$upward} { set order [lreverse $order] }
    set result {}
    set forward 1
    foreach row $order {
        set sorted [lsort -real -index 0 [dict get $rows $row]]
        if {!$forward} { set sorted [lreverse $sorted] }
        foreach item $sorted { lappend result [lindex $item 1] }
        set forward [expr {!$forward}]
    }
    return $result
}

# Each chain covers a slice of the core, up its west half and back down
# its east half, so that both ends sit near the south edge.
proc order_chains {flops count} {
    set by_x {}
    foreach inst $flops {
        lappend by_x [list [lindex [centre $inst] 0] $inst]
    }
    set by_x [lsort -real -index 0 $by_x]
    set total [llength $by_x]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set slice [lrange $by_x $first $last]
        set half  [expr {[llength $slice] / 2}]
        set west {}
        set east {}
        foreach item [lrange $slice 0 [expr {$half - 1}]] { lappend west [lindex $item 1] }
        foreach item [lrange $slice $half end] { lappend east [lindex $item 1] }
        lappend chains [concat [snake $west 1] [snake $east 0]]
    }
    return $chains
}

set domains {clk {} ring_clk {}}
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root $inst]
    if {![dict exists $domains $root]} {
        error "[plain_name $inst] is clocked from port $root"
    }
    dict lappend domains $root $inst
}

set chains [concat [order_chains [dict get $domains clk] $clk_chains] \
                   [order_chains [dict get $domains ring_clk] $ring_chains]]

# A synchronizer's first stage is followed by its own second stage, so
# that its output feeds one flop only and no chain ends on it.
set first_stages {}
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    foreach pattern $first_stage_patterns {
        if {[string match $pattern [plain_name $inst]]} {
            lappend first_stages $inst
            break
        }
    }
}
if {![llength $first_stages]} {
    error "no synchronizer first stage matches $first_stage_patterns"
}
foreach first $first_stages {
    set second [successor_flop $first]
    set updated {}
    foreach chain $chains {
        set position [lsearch -exact $chain $second]
        if {$position >= 0} { set chain [lreplace $chain $position $position] }
        set position [lsearch -exact $chain $first]
        if {$position >= 0} { set chain [linsert $chain [expr {$position + 1}] $second] }
        lappend updated $chain
    }
    set chains $updated
}

set index 0
foreach chain $chains {
    set scan_in [[block] findBTerm "scan_in\[$index\]"]
    set scan_out [[block] findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "chain $index has no scan_in or scan_out port"
    }

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "scan_in_$index"]
        $scan_in connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] "[$inst getName]_scan"]
            $output connect $net
        }
    }

    # The RTL ties scan_out low. The tie cell goes with the old net.
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect $net

    puts [format "chain %d: %d flops, from %s" $index [llength $chain] [expr {$index < $clk_chains ? "clk" : "ring_clk"}]]
    incr index
}

global_connect
require_constrained

save_stage global_place
