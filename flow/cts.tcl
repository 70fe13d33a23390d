# ------------------------------------------------------------------
# cts.tcl
# Clock trees for clk and ring_clk, then repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] route_common.tcl]

load_route_stage placed
release_fence

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock  $min_clock_layer-$max_routing_layer

# The platform's clock wire estimate (51 ohm/um) is twice that of the
# layers that carry the tree
set_wire_rc -clock -layer $cts_wire_layer

# ------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------

# Each macro is clocked through a gate of its own. The tree builder would
# give the gates a tree of their own, well ahead of the flops, so their
# clock pins are taken off clk here and hung on the register tree once it
# is built.
set macro_gates {}
foreach inst [[block] getInsts] {
    if {[is_standard_cell $inst]} continue
    set iterm [$inst findITerm $macro_clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "macro [plain_name $inst] has no connected clock pin"
    }
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} { set gate [$driver getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "macro [plain_name $inst] is not clocked by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] eq "NULL" || [[$gate_clock getNet] getName] ne "clk"} {
        error "the clock gate of macro [plain_name $inst] is not on clk"
    }
    $gate_clock disconnect
    [$iterm getNet] setSigType CLOCK
    lappend macro_gates [list $inst $gate]
}
puts "clock tree: [llength $macro_gates] macro clock gates held back"

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Non-default rules are left off here, since repair after the tree has
# stopped on them (ODB-0445); the trunk gets its rule before routing.
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -apply_ndr none \
    -repair_clock_nets

# ------------------------------------------------------------------
# Registers on branch nets
# ------------------------------------------------------------------

# The builder leaves a register now and then on a branch net, beside the
# buffers that the net drives, so that it is clocked a buffer level ahead
# of its neighbours. In run16 one such register on a level-4 net of the
# pipeline gate's tree was the earliest of clk, 24 ps ahead of that
# tree's leaves at SS once routed, and one on a level-5 net of the
# ungated tree was the next but a few. Each register on a net that also
# drives a tree buffer moves down to a leaf net: from the branch net to
# the nearest buffer it drives, and so on until a net that drives no
# buffer.

proc tree_buffer_loads {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        # The builder's dummy loads (clkload*) drive no net
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lappend buffers $inst
    }
    return $buffers
}

proc register_clock_loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { lappend pins $iterm }
    }
    return $pins
}

proc nearest_inst {insts x y} {
    set best ""
    set best_distance 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

set lowered 0
foreach net [[block] getNets] {
    set buffers [tree_buffer_loads $net]
    if {![llength $buffers]} continue
    set pins [register_clock_loads $net]
    if {![llength $pins]} continue
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        set leaf $net
        for {set depth 0} {$depth < 32} {incr depth} {
            set below [tree_buffer_loads $leaf]
            if {![llength $below]} break
            set leaf [[[nearest_inst $below $x $y] findITerm Y] getNet]
            if {$leaf eq "NULL"} { error "clock tree: a tree buffer below [$net getName] drives no net" }
        }
        if {[llength [tree_buffer_loads $leaf]]} {
            error "clock tree: no leaf net below [$net getName] for [plain_name [$pin getInst]]"
        }
        $pin disconnect
        $pin connect $leaf
        puts "clock tree: [plain_name [$pin getInst]] moved from branch net [$net getName] to leaf net [$leaf getName]"
        incr lowered
    }
}
puts "clock tree: $lowered registers moved from branch nets to leaf nets"

# ------------------------------------------------------------------
# Macros on the register tree
# ------------------------------------------------------------------

# A leaf net of clk that no clock gate lies behind
proc ungated_leaf {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return [expr {[$net getName] eq "clk"}] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set leaf_nets {}
foreach net [[block] getNets] {
    set flops 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops && [ungated_leaf $net]} { lappend leaf_nets $net }
}
if {![llength $leaf_nets]} {
    error "clock tree: no ungated leaf net of clk"
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each macro gate sits beside its macro's clock pin and drives it through
# the macro's own clock buffer, since ICGx1 alone gives about 300 ps of
# slew into a 25 fF macro clock pin at SS. The gate joins the leaf whose
# driver lies nearest, until a tap is chosen below.
set macro_index 0
foreach pair $macro_gates {
    lassign $pair macro gate
    set iterm [$macro findITerm $macro_clock_pin]
    lassign [pin_centre $iterm] x y
    set gated_net [$iterm getNet]

    set buffer_name [format "clock_macro_%d" $macro_index]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $cts_macro_buffer] $buffer_name]
    set buffer_net [odb::dbNet_create [block] "${buffer_name}_net"]
    $buffer_net setSigType CLOCK
    set row_y [expr {$y - $y % [[$buffer getMaster] getHeight]}]
    set buffer_x [expr {$x - [[$buffer getMaster] getWidth] - [dbu 1.0]}]
    $buffer setLocation $buffer_x $row_y
    $buffer setPlacementStatus PLACED
    $gate setLocation [expr {$buffer_x - [[$gate getMaster] getWidth]}] $row_y
    $gate setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $buffer_net
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $buffer_net
    incr macro_index

    set best ""
    set best_distance 0
    foreach net $leaf_nets {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [pin_centre $driver] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    [$gate findITerm CLK] connect $best
    puts [format "clock tree: %s gated by %s through %s on %s, driver %.1f um away" \
        [plain_name $macro] [plain_name $gate] $buffer_name [$best getName] [microns $best_distance]]
}
global_connect

# ------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------

# The chains were stitched by location before the tree existed, so most
# neighbours fell on different leaves, and a quarter of those links took
# hold buffers (run7: 2,126 of 8,073, none of the 3,058 inside a leaf).
# Each chain keeps its flops, its ends and its synchronizer pairs, and is
# walked again leaf by leaf in the order of the old chain.

proc scan_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Scan-in pins that a net reaches through buffers, and those buffers
proc scan_loads {net} {
    set pins {}
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend pins $iterm
            } elseif {[scan_buffer $inst]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list $pins $buffers]
}

proc trace_chain {index} {
    set net [[[block] findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {1} {
        set pins [lindex [scan_loads $net] 0]
        if {[llength $pins] > 1} {
            error "chain $index: [llength $pins] scan-in pins on one link after [llength $chain] flops"
        }
        if {![llength $pins]} break
        set inst [[lindex $pins 0] getInst]
        lappend chain $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {[lsearch -exact [$net getBTerms] [[block] findBTerm "scan_out\[$index\]"]] < 0
        && ![scan_out_reaches $net $index]} {
        error "chain $index ends on [plain_name [lindex $chain end]] away from scan_out\[$index\]"
    }
    return $chain
}

proc scan_out_reaches {net index} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq "scan_out\[$index\]"} { return 1 }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [scan_buffer [$iterm getInst]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return 0
}

proc is_first_stage {inst} {
    global first_stage_patterns
    foreach pattern $first_stage_patterns {
        if {[string match $pattern [plain_name $inst]]} { return 1 }
    }
    return 0
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new order for one chain: its first and last flops stay, a
# synchronizer's second stage stays right after its first, and the
# leaves come in the order of their mean position in the old chain.
# Inside a leaf the walk goes to the nearest flop not yet taken. A
# chain whose last flop is a second stage keeps its first stage just
# before it.
proc leaf_order {chain} {
    set first [lindex $chain 0]
    set last  [lindex $chain end]
    set follower {}
    set followers {}
    set tail {}
    for {set position 0} {$position < [llength $chain] - 1} {incr position} {
        set inst [lindex $chain $position]
        if {[is_first_stage $inst]} {
            set next [lindex $chain [expr {$position + 1}]]
            dict set follower $inst $next
            lappend followers $next
            if {$next eq $last && $inst ne $first} { set tail $inst }
        }
    }
    set leaves {}
    set sums {}
    set position 0
    foreach inst $chain {
        incr position
        if {$inst eq $first || $inst eq $last || $inst eq $tail
            || [lsearch -exact $followers $inst] >= 0} continue
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict lappend leaves $leaf $inst
        dict incr sums $leaf $position
    }
    set keys {}
    dict for {leaf members} $leaves {
        lappend keys [list [expr {double([dict get $sums $leaf]) / [llength $members]}] $leaf]
    }
    set order [list $first]
    if {[dict exists $follower $first]} { lappend order [dict get $follower $first] }
    lassign [inst_centre [lindex $order end]] x y
    foreach key [lsort -real -index 0 $keys] {
        set members [dict get $leaves [lindex $key 1]]
        while {[llength $members]} {
            set best 0
            set best_distance ""
            set index 0
            foreach inst $members {
                lassign [inst_centre $inst] mx my
                set distance [expr {abs($mx - $x) + abs($my - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set inst [lindex $members $best]
            set members [lreplace $members $best $best]
            lappend order $inst
            if {[dict exists $follower $inst]} { lappend order [dict get $follower $inst] }
            lassign [inst_centre [lindex $order end]] x y
        }
    }
    if {$tail ne ""} { lappend order $tail }
    if {[lindex $order end] ne $last} { lappend order $last }
    if {[llength $order] != [llength $chain]} {
        error "chain of [llength $chain] flops came out with [llength $order]"
    }
    return $order
}

proc leaf_links {chain} {
    set same 0
    for {set position 1} {$position < [llength $chain]} {incr position} {
        set before [[[lindex $chain [expr {$position - 1}]] findITerm CLK] getNet]
        set after  [[[lindex $chain $position] findITerm CLK] getNet]
        if {$before eq $after} { incr same }
    }
    return $same
}

# Buffers left without loads once their scan-in pins have moved
proc remove_idle_buffers {buffers} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        set kept {}
        foreach inst $buffers {
            set output [[$inst findITerm Y] getNet]
            set loads 0
            if {$output ne "NULL"} {
                foreach iterm [$output getITerms] {
                    if {[$iterm isInputSignal]} { incr loads }
                }
                incr loads [llength [$output getBTerms]]
            }
            if {$loads} {
                lappend kept $inst
                continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL" && ![llength [$output getITerms]]} { odb::dbNet_destroy $output }
            incr removed
            set again 1
        }
        set buffers $kept
    }
    return $removed
}

set chain_count [expr {$clk_chains + $ring_chains}]
set same_before 0
set same_after 0
set links 0
set scan_buffers {}
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [trace_chain $index]
    set order [leaf_order $chain]
    incr same_before [leaf_links $chain]
    incr same_after [leaf_links $order]
    incr links [expr {[llength $chain] - 1}]

    for {set position 1} {$position < [llength $order]} {incr position} {
        set previous [lindex $order [expr {$position - 1}]]
        foreach inst [lindex [scan_loads [[$previous findITerm QN] getNet]] 1] {
            lappend scan_buffers $inst
        }
    }
    for {set position 1} {$position < [llength $order]} {incr position} {
        set scan_in [[lindex $order $position] findITerm SI]
        $scan_in disconnect
        $scan_in connect [[[lindex $order [expr {$position - 1}]] findITerm QN] getNet]
    }
    if {[trace_chain $index] ne $order} {
        error "chain $index does not trace as ordered after rewiring"
    }
    set ::scan_orders($index) $order
}
set removed [remove_idle_buffers [lsort -unique $scan_buffers]]
for {set index 0} {$index < $chain_count} {incr index} {
    if {[trace_chain $index] ne $::scan_orders($index)} {
        error "chain $index changed when idle buffers were removed"
    }
}
puts [format "scan chains: %d of %d links inside one leaf, %d before; %d idle buffers removed" \
    $same_after $links $same_before $removed]

# ------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which the
# SDC reads from the tree once it is marked as built
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $cts_wire_layer

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------------

# The builder gives each clock gate a shallower tree than the ungated
# registers get, so the gated registers were clocked 5 to 21 ps ahead of
# the ungated mean (run6 tree, both corners), and paths from them into
# ungated registers, scan chains above all, took hold buffers. Delay
# buffers ahead of each gate's clock pin bring its registers' mean
# arrival at the fast corner, where hold binds, to the ungated mean. On
# run6's placement this took hold TNS before repair from -27.4 to -20.8 ns
# and hold buffers from 6,173 to 5,993; most of the rest sit on scan-in
# paths between neighbouring registers.

# Gate instance of a register's clock, or "" for an ungated one
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return "" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Latest rising arrival at a register clock pin at a corner, in ps
proc clock_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set arrival ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ clk \^} [$path tag] -> path_corner]} continue
        if {$path_corner ne $corner} continue
        set time [expr {[$path arrival] * 1e12}]
        if {$arrival eq "" || $time > $arrival} { set arrival $time }
    }
    $paths finish
    return $arrival
}

# Arrivals at a corner of the ungated registers and of each gate's, as
# key -> {mean earliest latest} in ps
proc gate_arrivals {corner} {
    sta::worst_slack_cmd max
    set stats {}
    foreach pin [all_registers -clock_pins] {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL" || [[$db_pin getMTerm] getName] ne "CLK"} continue
        set inst [$db_pin getInst]
        if {![is_standard_cell $inst] || [string match ICG* [[$inst getMaster] getName]]} continue
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} continue
        set gate [clock_gate_of $inst]
        set key [expr {$gate eq "" ? "ungated" : [$gate getName]}]
        if {![dict exists $stats $key]} { dict set stats $key [list 0.0 0 $arrival $arrival] }
        lassign [dict get $stats $key] sum count earliest latest
        dict set stats $key [list [expr {$sum + $arrival}] [expr {$count + 1}] \
            [expr {min($earliest, $arrival)}] [expr {max($latest, $arrival)}]]
    }
    return [dict map {key entry} $stats {
        list [expr {[lindex $entry 0] / [lindex $entry 1]}] [lindex $entry 2] [lindex $entry 3]
    }]
}

# Earliest and latest arrival over all keys of gate_arrivals
proc arrival_span {stats} {
    set earliest ""
    set latest ""
    dict for {key entry} $stats {
        lassign $entry mean first last
        if {$earliest eq "" || $first < $earliest} { set earliest $first }
        if {$latest eq "" || $last > $latest} { set latest $last }
    }
    return [list $earliest $latest]
}

proc span_width {stats} {
    lassign [arrival_span $stats] earliest latest
    return [expr {$latest - $earliest}]
}

proc clock_driver {clock_pin} {
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# A gate takes a delay buffer only when its registers are early by more
# than the tolerance at both corners, and moves up one level of the tree,
# to the input net of the buffer that feeds it, only when they are late
# by more than the late tolerance at both corners. The 32 register-file
# entry gates, each a gate and a leaf level deeper than the ungated
# registers, had theirs 6 to 35 ps late at FF and 7 to 51 ps at SS in a
# trial of the gated design.
set balance_tolerance {fast 6.5 slow 10.0}
set late_tolerance    {fast 10.0 slow 15.0}

# Each step is timed before it stays. A BUFx2 ahead of a gate, with the
# slower edge it gives the gate's clock pin, added 14 ps at FF and 27 ps
# at SS in run16, about twice the slow tolerance: lanes 1 and 2, early
# by 13 to 15 ps at SS, came out 12 ps late with their buffers, and 18
# to 20 ps late once routed, where they set the late end of a clk skew
# of 78.8 ps at SS. A step stays only if it brings the gate's mean
# nearer the ungated mean at one corner and no further from it at the
# other, and leaves the span of all clk register arrivals at SS no wider
# than before it, each within span_tolerance; a step that fails is
# undone, and that gate takes no further step.
set span_tolerance    0.5
set balance_buffers   0
set balance_serial    0
set gates_moved_up    0
set steps_undone      0
set vacated_buffers   {}
set steps             {}
set settled           {}
set previous_stats    {}
set last_pass         9
for {set pass 1} {$pass <= $last_pass} {incr pass} {
    set stats {}
    set deficits {}
    foreach corner {fast slow} {
        dict set stats $corner [gate_arrivals $corner]
        if {![dict exists $stats $corner ungated]} { error "clock tree: no ungated register on clk" }
        set target [lindex [dict get $stats $corner ungated] 0]
        dict for {name entry} [dict get $stats $corner] {
            if {$name eq "ungated"} continue
            dict set deficits $name $corner [expr {$target - [lindex $entry 0]}]
        }
    }

    # Steps of the last pass: each judged as if it alone had been taken
    set undone 0
    dict for {name step} $steps {
        lassign $step kind undo before
        set after [dict get $deficits $name]
        set trial [dict get $previous_stats slow]
        set width_before [span_width $trial]
        dict set trial $name [dict get $stats slow $name]
        set width_after [span_width $trial]
        set nearer 1
        set gain 0
        foreach corner {fast slow} {
            set now [expr {abs([dict get $after $corner])}]
            set was [expr {abs([dict get $before $corner])}]
            if {$now > $was + $span_tolerance} { set nearer 0 }
            if {$now < $was} { set gain 1 }
        }
        set nearer [expr {$nearer && $gain}]
        set kept [expr {$nearer && $width_after <= $width_before + $span_tolerance}]
        puts [format "clock gate %s: %s %s, early by %.1f/%.1f ps (fast/slow) after it against %.1f/%.1f before, clk span at SS %.1f ps against %.1f" \
            [string map {\\ {}} $name] $kind [expr {$kept ? "kept" : "undone"}] \
            [dict get $after fast] [dict get $after slow] [dict get $before fast] [dict get $before slow] \
            $width_after $width_before]
        if {$kept} continue
        set gate [[block] findInst $name]
        set clock_pin [$gate findITerm CLK]
        if {$kind eq "delay buffer"} {
            set buffer $undo
            set input [[$buffer findITerm A] getNet]
            set output [[$buffer findITerm Y] getNet]
            $clock_pin disconnect
            $clock_pin connect $input
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            incr balance_buffers -1
        } else {
            lassign $undo net driver
            $clock_pin disconnect
            $clock_pin connect $net
            set index [lsearch -exact $vacated_buffers $driver]
            if {$index >= 0} { set vacated_buffers [lreplace $vacated_buffers $index $index] }
            incr gates_moved_up -1
        }
        # The gate's registers are back where they were before the step
        foreach corner {fast slow} {
            dict set stats $corner $name [dict get $previous_stats $corner $name]
        }
        dict set deficits $name $before
        dict set settled $name 1
        incr steps_undone
        incr undone
    }
    set steps {}
    set previous_stats $stats
    # Buffers inserted below need the parasitics brought up to date
    # after the undone steps' edits
    if {$undone} { estimate_parasitics -placement }

    if {$pass < $last_pass} {
        # Delay buffers first, since the moves edit the database directly
        set move_ups {}
        dict for {name deficit} $deficits {
            if {[dict exists $settled $name]} continue
            puts [format "clock gate %s: registers early by %.1f ps (fast) and %.1f ps (slow) against the ungated mean" \
                [string map {\\ {}} $name] [dict get $deficit fast] [dict get $deficit slow]]
            set gate [[block] findInst $name]
            set clock_pin [$gate findITerm CLK]
            if {[dict get $deficit fast] < -[dict get $late_tolerance fast]
                && [dict get $deficit slow] < -[dict get $late_tolerance slow]} {
                dict set move_ups $name $deficit
                continue
            }
            if {[dict get $deficit fast] <= [dict get $balance_tolerance fast]
                || [dict get $deficit slow] <= [dict get $balance_tolerance slow]} continue
            lassign [pin_centre $clock_pin] x y
            set buffer_name [format "clock_balance_%d" $balance_serial]
            set load [get_pins -quiet "[$gate getName]/CLK"]
            if {![llength $load]} { error "clock tree: no clock pin found for gate $name" }
            insert_buffer -buffer_cell $cts_balance_buffer -load_pins $load \
                -location [list [microns $x] [microns $y]] -buffer_name $buffer_name -net_name ${buffer_name}_net
            set buffer [clock_driver $clock_pin]
            if {$buffer eq "" || [[$buffer getMaster] getName] ne $cts_balance_buffer} {
                error "clock tree: the delay buffer ahead of $name is not found"
            }
            incr balance_serial
            incr balance_buffers
            dict set steps $name [list "delay buffer" $buffer $deficit]
        }
        dict for {name deficit} $move_ups {
            set clock_pin [[[block] findInst $name] findITerm CLK]
            set driver [clock_driver $clock_pin]
            if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
            set net [$clock_pin getNet]
            set parent [[$driver findITerm A] getNet]
            if {$parent eq "NULL" || [llength [$parent getBTerms]]} continue
            $clock_pin disconnect
            $clock_pin connect $parent
            lappend vacated_buffers $driver
            incr gates_moved_up
            dict set steps $name [list "move up" [list $net $driver] $deficit]
        }
    }
    if {![dict size $steps] && !$undone} break
    detailed_placement
    estimate_parasitics -placement
    if {![dict size $steps]} break
}
lassign [arrival_span [dict get $previous_stats slow]] earliest latest
puts [format "clock tree: clk registers from %.1f to %.1f ps at SS on the placement estimate, a span of %.1f ps" \
    $earliest $latest [expr {$latest - $earliest}]]
puts "clock tree: $steps_undone steps undone"
puts "clock tree: $balance_buffers delay buffers ahead of clock gates, $gates_moved_up gate moves up a level"
set removed [remove_idle_buffers [lsort -unique $vacated_buffers]]
puts "clock tree: $removed tree buffers left without loads removed"
if {$removed} {
    detailed_placement
    estimate_parasitics -placement
}

report_clock_skew
report_clock_latency -include_internal_latency -digits 1 > [file join $build_dir cts_latency.rpt]

# ------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------

repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# Macro clock arrival
# ------------------------------------------------------------------

# A macro on the leaf nearest its clock pin was clocked 10 to 23 ps after
# its write-data registers at FF (run8 tree), against the about 50 ps of
# hold that the fakeram views ask for, and its write-data pins took 937
# hold buffers. Each macro gate is fed from the net of the ungated tree
# that meets one-sided bounds at both corners. At FF the macro clock
# arrives no later, against its write-data launch, than in release 1.1.
# At SS its inputs keep macro_setup_keep and its read paths
# macro_read_keep, and at FF its read port keeps macro_hold_keep of hold.
# The gate and buffer delay differs about 2.2 to 1 between SS and FF,
# against the tree's 1.56 to 1, so a tap is judged at both corners.
set macro_lead         10.0
set macro_setup_keep   15.0
set macro_read_keep    20.0
set macro_hold_keep    15.0
# Within 60 um, ENVCAP and REF1 found no tap early enough at FF in a
# trial; the gate's clock pin is a light load, so it may reach further.
# Up to macro_tap_trials taps are timed for each macro, all macros in
# one timing update a trial.
set macro_tree_reach   100.0
set macro_tap_trials   8

# Macro clock minus mean write-data launch at FF, release 1.1 (run10 tree)
set macro_release_lead {
    u_capture/u_envcap/u_macro              14.0
    u_capture/u_fb0/u_macro                 -9.1
    u_capture/u_fb1/u_macro                 -6.7
    u_capture/u_ref0/u_macro                22.8
    u_capture/u_ref1/u_macro                -6.7
    u_shaping_tables/u_table_a/u_macro      -6.9
    u_shaping_tables/u_table_b/u_macro      -7.3
}

proc path_slack {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc mean_launch_arrival {pins corner} {
    set sum 0.0
    set count 0
    foreach start [get_fanin -to $pins -startpoints_only -flat] {
        set clock_pin [get_pins -quiet [regsub {/[^/]*$} [get_full_name $start] {/CLK}]]
        if {![llength $clock_pin]} continue
        set arrival [clock_arrival $clock_pin $corner]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$count ? $sum / $count : ""}]
}

# Worst slew at a pin at a corner, in ps
proc pin_slew {pin corner} {
    set worst 0.0
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
        set text [$vertex slew_scenes_string $edge [list $corner] max 0 3]
        if {![string is double -strict $text]} {
            error "unparsed slew at [get_full_name $pin]: $text"
        }
        set worst [expr {max($worst, $text)}]
    }
    return $worst
}

# Arrivals and slacks of one macro: clock at FF and SS, input setup and
# read setup at SS, read hold at FF, gate enable setup at SS and hold at
# FF, clock-pin slew at SS and FF
proc macro_timing {macro gate} {
    global macro_clock_pin
    set name [$macro getName]
    set clock_pin [get_pins "$name/$macro_clock_pin"]
    set inputs {}
    set outputs {}
    foreach pin [get_pins "$name/*"] {
        if {[get_name $pin] eq $macro_clock_pin} continue
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
    sta::worst_slack_cmd max
    set enable [get_pins "[$gate getName]/ENA"]
    set figures [dict create \
        fast       [clock_arrival $clock_pin fast] \
        slow       [clock_arrival $clock_pin slow] \
        setup_in   [path_slack -to $inputs -path_delay max -corner slow] \
        read_setup [path_slack -from $outputs -path_delay max -corner slow] \
        read_hold  [path_slack -from $outputs -path_delay min -corner fast] \
        gate_setup [path_slack -to $enable -path_delay max -corner slow] \
        gate_hold  [path_slack -to $enable -path_delay min -corner fast] \
        slew_slow  [pin_slew $clock_pin slow] \
        slew_fast  [pin_slew $clock_pin fast]]
    dict for {key value} $figures {
        if {$value eq ""} { error "clock tree: [plain_name $macro] has no timed $key" }
    }
    return $figures
}

# Amounts by which a macro's figures miss the bounds, in ps
proc macro_shortfalls {figures limit_fast} {
    global macro_setup_keep macro_read_keep macro_hold_keep
    set misses {}
    foreach {key amount} [list \
        release_lead [expr {[dict get $figures fast] - $limit_fast}] \
        setup_in     [expr {$macro_setup_keep - [dict get $figures setup_in]}] \
        read_setup   [expr {$macro_read_keep - [dict get $figures read_setup]}] \
        read_hold    [expr {$macro_hold_keep - [dict get $figures read_hold]}]] {
        if {$amount > 0} { dict set misses $key $amount }
    }
    return $misses
}

proc macro_line {label figures launch} {
    return [format "%s: clock %.1f ps FF (%+.1f to launch), %.1f ps SS; setup in %+.1f, read setup %+.1f (SS); read hold %+.1f (FF); gate setup %+.1f (SS), hold %+.1f (FF); clock-pin slew %.1f SS, %.1f FF" \
        $label [dict get $figures fast] [expr {[dict get $figures fast] - $launch}] [dict get $figures slow] \
        [dict get $figures setup_in] [dict get $figures read_setup] [dict get $figures read_hold] \
        [dict get $figures gate_setup] [dict get $figures gate_hold] \
        [dict get $figures slew_slow] [dict get $figures slew_fast]]
}

# Smallest distance from a point to a pin of a net, in database units
proc net_distance {net x y} {
    set best ""
    foreach iterm [$net getITerms] {
        lassign [pin_centre $iterm] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}

# Each macro's window of arrivals and its candidate taps, nearest the
# aim first. A net counts as within reach when any of its pins is: a tap
# on a trunk net that passes the macro costs a short stub, and run12's
# ENVCAP, measured from drivers alone, found only leaves, all 20 to 26 ps
# past its FF bound.
set macro_plans {}
foreach pair $macro_gates {
    lassign $pair macro gate
    set name [plain_name $macro]
    set gate_clock [$gate findITerm CLK]
    set leaf [$gate_clock getNet]
    sta::worst_slack_cmd max
    set launch [mean_launch_arrival [get_pins "[$macro getName]/wd_in*"] fast]
    if {$launch eq ""} { error "clock tree: $name has no write-data launch" }
    if {![dict exists $macro_release_lead $name]} { error "clock tree: $name has no release 1.1 arrival" }
    set limit_fast [expr {$launch + [dict get $macro_release_lead $name]}]

    set start [macro_timing $macro $gate]
    set gate_pin [get_pins "[$gate getName]/CLK"]
    set delay_fast [expr {[dict get $start fast] - [clock_arrival $gate_pin fast]}]
    set delay_slow [expr {[dict get $start slow] - [clock_arrival $gate_pin slow]}]
    puts [macro_line "clock tree: $name on [$leaf getName]" $start $launch]
    puts [format "clock tree: %s gate and buffer %.1f ps FF, %.1f ps SS; FF arrival at most %.1f (release 1.1 %+.1f to launch)" \
        $name $delay_fast $delay_slow $limit_fast [dict get $macro_release_lead $name]]

    # Window of arrivals that the bounds allow, from the leaf figures
    set lowest_fast  [expr {[dict get $start fast] - ([dict get $start read_hold] - $macro_hold_keep)}]
    set lowest_slow  [expr {[dict get $start slow] - ([dict get $start setup_in] - $macro_setup_keep)}]
    set highest_slow [expr {[dict get $start slow] + ([dict get $start read_setup] - $macro_read_keep)}]
    set aim_fast [expr {max($lowest_fast, min($limit_fast, $launch - $macro_lead))}]

    lassign [pin_centre [$macro findITerm $macro_clock_pin]] x y
    set candidates {}
    foreach inst [[block] getInsts] {
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || ![ungated_leaf $net]} continue
        if {[microns [net_distance $net $x $y]] > $macro_tree_reach} continue
        set pin [get_pins "[$inst getName]/Y"]
        set fast [clock_arrival $pin fast]
        set slow [clock_arrival $pin slow]
        if {$fast eq "" || $slow eq ""} continue
        set predicted_fast [expr {$fast + $delay_fast}]
        set predicted_slow [expr {$slow + $delay_slow}]
        set outside [expr {max(0.0, $predicted_fast - $limit_fast) + max(0.0, $lowest_fast - $predicted_fast)
                           + max(0.0, $lowest_slow - $predicted_slow) + max(0.0, $predicted_slow - $highest_slow)}]
        lappend candidates [list $outside [expr {abs($predicted_fast - $aim_fast)}] $net]
    }
    set candidates [lsort -real -index 1 [lsort -unique -index 2 $candidates]]
    set candidates [lsort -real -index 0 $candidates]
    set misses [macro_shortfalls $start $limit_fast]
    dict set macro_plans $name [dict create macro $macro gate $gate launch $launch limit $limit_fast \
        candidates [lrange $candidates 0 [expr {$macro_tap_trials - 1}]] \
        best_net $leaf best_figures $start best_misses $misses \
        best_total [tcl::mathop::+ 0.0 {*}[dict values $misses]] done 0]
}

# The trials run for all macros at once: in trial k each macro that has
# not yet met every bound moves to its k-th candidate, and one parasitic
# and timing update serves them all (run12 timed 41 taps one at a time,
# 70 s each, 48 minutes of the stage). A macro that meets every bound
# stays on that tap. The figures of the chosen taps are timed again
# together at the end.
for {set trial 1} {$trial <= $macro_tap_trials} {incr trial} {
    set moved {}
    dict for {name plan} $macro_plans {
        if {[dict get $plan done] || [llength [dict get $plan candidates]] < $trial} continue
        set net [lindex [dict get $plan candidates] [expr {$trial - 1}] 2]
        set gate_clock [[dict get $plan gate] findITerm CLK]
        $gate_clock disconnect
        $gate_clock connect $net
        lappend moved $name
    }
    if {![llength $moved]} break
    estimate_parasitics -placement
    foreach name $moved {
        set plan [dict get $macro_plans $name]
        set net [[[dict get $plan gate] findITerm CLK] getNet]
        set figures [macro_timing [dict get $plan macro] [dict get $plan gate]]
        set misses [macro_shortfalls $figures [dict get $plan limit]]
        set total [tcl::mathop::+ 0.0 {*}[dict values $misses]]
        puts [macro_line [format "clock tree: %s tap %d on %s" $name $trial [$net getName]] $figures [dict get $plan launch]]
        if {$total < [dict get $plan best_total]} {
            dict set plan best_total $total
            dict set plan best_misses $misses
            dict set plan best_net $net
            dict set plan best_figures $figures
        }
        if {$total == 0.0} { dict set plan done 1 }
        dict set macro_plans $name $plan
    }
}

# Each gate goes to its best tap: the first that met every bound, or,
# with none, the one with the smallest total miss, which is reported
set macro_taps_missed 0
dict for {name plan} $macro_plans {
    set gate_clock [[dict get $plan gate] findITerm CLK]
    if {[$gate_clock getNet] ne [dict get $plan best_net]} {
        $gate_clock disconnect
        $gate_clock connect [dict get $plan best_net]
    }
}
estimate_parasitics -placement
dict for {name plan} $macro_plans {
    set figures [macro_timing [dict get $plan macro] [dict get $plan gate]]
    set misses [macro_shortfalls $figures [dict get $plan limit]]
    set net [[[dict get $plan gate] findITerm CLK] getNet]
    if {[dict size $misses]} {
        incr macro_taps_missed
        set text {}
        dict for {key amount} $misses { lappend text [format "%s by %.1f ps" $key $amount] }
        puts "clock tree: $name has no tap that meets every bound; kept [$net getName], missing [join $text {, }]"
    }
    puts [macro_line "clock tree: $name taken on [$net getName]" $figures [dict get $plan launch]]
}
puts "clock tree: [llength $macro_gates] macro gates on taps, $macro_taps_missed short of a bound"

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement
estimate_parasitics -placement

unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_delay_cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------

require_supplies
require_constrained
require_legal_macros

foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end
    report_checks -path_delay max -corner $corner -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end
    report_checks -path_delay min -corner $corner -digits 1
}
report_clock_skew
report_design_area
write_metrics cts

save_stage cts
