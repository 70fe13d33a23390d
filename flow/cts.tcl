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

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the flops. They are taken off the clock net here and hung on
# the register tree once it is built.
set macro_clock_iterms {}
foreach inst [[block] getInsts] {
    if {[is_standard_cell $inst]} continue
    set iterm [$inst findITerm $macro_clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "macro [plain_name $inst] has no connected clock pin"
    }
    if {[[$iterm getNet] getName] ne "clk"} {
        error "macro [plain_name $inst] is clocked by [[$iterm getNet] getName], expected clk"
    }
    $iterm disconnect
    lappend macro_clock_iterms $iterm
}
puts "clock tree: [llength $macro_clock_iterms] macro clock pins held back"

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

# Each macro joins the leaf whose driver lies nearest its clock pin
foreach iterm $macro_clock_iterms {
    lassign [pin_centre $iterm] x y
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
    $iterm connect $best
    puts [format "clock tree: %s on %s, driver %.1f um away" \
        [plain_name [$iterm getInst]] [$best getName] [microns $best_distance]]
}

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
# Inside a leaf the walk goes to the nearest flop not yet taken.
proc leaf_order {chain} {
    set first [lindex $chain 0]
    set last  [lindex $chain end]
    set follower {}
    set followers {}
    for {set position 0} {$position < [llength $chain] - 1} {incr position} {
        set inst [lindex $chain $position]
        if {[is_first_stage $inst]} {
            set next [lindex $chain [expr {$position + 1}]]
            dict set follower $inst $next
            lappend followers $next
        }
    }
    set leaves {}
    set sums {}
    set position 0
    foreach inst $chain {
        incr position
        if {$inst eq $first || $inst eq $last || [lsearch -exact $followers $inst] >= 0} continue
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
    if {$last ne $first} { lappend order $last }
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

# Mean arrival at a corner of the ungated registers and of each gate's
proc gate_arrivals {corner} {
    sta::worst_slack_cmd max
    set sums {}
    foreach pin [all_registers -clock_pins] {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL" || [[$db_pin getMTerm] getName] ne "CLK"} continue
        set inst [$db_pin getInst]
        if {![is_standard_cell $inst] || [string match ICG* [[$inst getMaster] getName]]} continue
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} continue
        set gate [clock_gate_of $inst]
        set key [expr {$gate eq "" ? "ungated" : [$gate getName]}]
        if {![dict exists $sums $key]} { dict set sums $key {0.0 0} }
        lassign [dict get $sums $key] sum count
        dict set sums $key [list [expr {$sum + $arrival}] [expr {$count + 1}]]
    }
    return [dict map {key pair} $sums { expr {[lindex $pair 0] / [lindex $pair 1]} }]
}

# A BUFx2 adds about 13 ps at the fast corner and 20 ps at the slow one,
# so a gate takes one only when its registers are early by more than
# half of that at both corners. With the fast corner alone, run7's lanes
# 1 and 2 came out 24 to 27 ps late at SS, and the skew over the clk
# registers rose from 54.5 to 83.2 ps at SS.
set balance_tolerance {fast 6.5 slow 10.0}
set balance_buffers   0
for {set pass 1} {$pass <= 8} {incr pass} {
    set deficits {}
    foreach corner {fast slow} {
        set means [gate_arrivals $corner]
        if {![dict exists $means ungated]} { error "clock tree: no ungated register on clk" }
        set target [dict get $means ungated]
        dict for {name mean} $means {
            if {$name eq "ungated"} continue
            dict set deficits $name $corner [expr {$target - $mean}]
        }
    }
    set inserted 0
    dict for {name deficit} $deficits {
        puts [format "clock gate %s: registers early by %.1f ps (fast) and %.1f ps (slow) against the ungated mean" \
            [string map {\\ {}} $name] [dict get $deficit fast] [dict get $deficit slow]]
        if {[dict get $deficit fast] <= [dict get $balance_tolerance fast]
            || [dict get $deficit slow] <= [dict get $balance_tolerance slow]} continue
        set gate [[block] findInst $name]
        set clock_pin [$gate findITerm CLK]
        lassign [pin_centre $clock_pin] x y
        set buffer_name [format "clock_balance_%d" $balance_buffers]
        set load [get_pins -quiet "[$gate getName]/CLK"]
        if {![llength $load]} { error "clock tree: no clock pin found for gate $name" }
        insert_buffer -buffer_cell $cts_balance_buffer -load_pins $load \
            -location [list [microns $x] [microns $y]] -buffer_name $buffer_name -net_name ${buffer_name}_net
        incr balance_buffers
        incr inserted
    }
    if {!$inserted} break
    detailed_placement
    estimate_parasitics -placement
}
puts "clock tree: $balance_buffers delay buffers ahead of clock gates"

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
# its write-data registers at FF (run8 tree), since its 25 fF clock pin
# loads that leaf, against the about 50 ps of hold that the fakeram views
# ask for, and its write-data pins took 937 hold buffers. Each macro gets
# a clock buffer of its own, fed from an earlier net of the ungated tree,
# as far as the setup slack into its inputs and the hold slack out of its
# read port allow at SS and FF.
set macro_lead         10.0
set macro_setup_keep   15.0
set macro_hold_keep    15.0
set macro_tree_reach   60.0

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

proc macro_arrivals {clock_pin} {
    sta::worst_slack_cmd max
    return [list [clock_arrival $clock_pin fast] [clock_arrival $clock_pin slow]]
}

set macro_buffers 0
foreach iterm $macro_clock_iterms {
    set macro [$iterm getInst]
    set name [$macro getName]
    set clock_pin [get_pins "$name/$macro_clock_pin"]
    set inputs {}
    set outputs {}
    foreach pin [get_pins "$name/*"] {
        if {[get_name $pin] eq $macro_clock_pin} continue
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
    lassign [macro_arrivals $clock_pin] macro_fast macro_slow
    set launch_fast [mean_launch_arrival [get_pins "$name/wd_in*"] fast]
    set setup_in [path_slack -to $inputs -path_delay max -corner slow]
    set hold_out [path_slack -from $outputs -path_delay min -corner fast]
    if {$macro_fast eq "" || $launch_fast eq "" || $setup_in eq "" || $hold_out eq ""} {
        error "clock tree: [plain_name $macro] has no timed clock, write-data launch, input or read path"
    }
    puts [format "clock tree: %s at %.1f ps (FF), write data launched at %.1f, setup into it %+.1f ps (SS), hold out %+.1f ps (FF)" \
        [plain_name $macro] $macro_fast $launch_fast $setup_in $hold_out]
    set earliest_fast [expr {max($launch_fast - $macro_lead, $macro_fast - ($hold_out - $macro_hold_keep))}]
    set earliest_slow [expr {$macro_slow - ($setup_in - $macro_setup_keep)}]
    if {$earliest_fast >= $macro_fast || $earliest_slow >= $macro_slow} continue

    # The feeding net whose driver leads the target by a buffer's delay
    lassign [pin_centre $iterm] x y
    set best ""
    set best_error 0
    foreach inst [[block] getInsts] {
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || $net eq [$iterm getNet] || ![ungated_leaf $net]} continue
        lassign [pin_centre $output] dx dy
        if {[microns [expr {abs($dx - $x) + abs($dy - $y)}]] > $macro_tree_reach} continue
        set fast [clock_arrival [get_pins "[$inst getName]/Y"] fast]
        if {$fast eq ""} continue
        set error [expr {abs($fast + $macro_buffer_delay - $earliest_fast)}]
        if {$best eq "" || $error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best eq ""} continue

    set leaf [$iterm getNet]
    set buffer_name [format "clock_macro_%d" $macro_buffers]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $cts_macro_buffer] $buffer_name]
    set buffer_net [odb::dbNet_create [block] "${buffer_name}_net"]
    $buffer_net setSigType CLOCK
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] - [dbu 1.0]}] [expr {$y - $y % [[$buffer getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    $iterm disconnect
    $iterm connect $buffer_net
    [$buffer findITerm Y] connect $buffer_net
    global_connect
    estimate_parasitics -placement

    lassign [macro_arrivals $clock_pin] new_fast new_slow
    set kept [expr {$new_fast < $macro_fast && $new_fast >= $earliest_fast - $macro_lead / 2
                    && $new_slow >= $earliest_slow}]
    puts [format "clock tree: %s from %s through %s, at %.1f ps (FF) and %.1f (SS) against %.1f and %.1f, %s" \
        [plain_name $macro] [$best getName] $buffer_name $new_fast $new_slow $macro_fast $macro_slow \
        [expr {$kept ? "kept" : "undone"}]]
    if {!$kept} {
        $iterm disconnect
        $iterm connect $leaf
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
        estimate_parasitics -placement
        continue
    }
    incr macro_buffers
}
puts "clock tree: $macro_buffers macros on buffers of their own"
if {$macro_buffers} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $cts_setup_margin
    detailed_placement
    estimate_parasitics -placement
}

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
