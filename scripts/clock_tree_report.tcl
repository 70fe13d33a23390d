# ------------------------------------------------------------------
# clock_tree_report.tcl
# Clock tree latency, skew, slew and structure
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow route_common.tcl]

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------

# Clock-pin slew and the port registers' distance from the mean arrival
# are judged by sign-off at its own corners, so they are printed here as
# figures only. The SDC sets no clock-path transition limit.
set skew_limit_clk          60.0
set root_sink_limit         16

set corners                 {slow fast}
set clocks                  {clk ring_clk}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

read_libraries
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_DAMAGE)]} {
    source $::env(CHECK_DAMAGE)
}

# ------------------------------------------------------------------
# Tree structure
# ------------------------------------------------------------------

proc is_repeater {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} $master]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Buffers, gates and levels below a clock port, and the sinks that hang
# straight on the port net
proc walk_tree {port} {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock port $port has no net"
    }
    set root [$bterm getNet]
    set tree [dict create buffers 0 gates 0 levels 0 sinks 0 root_sinks 0 root_registers 0 root_buffers 0]
    set pending [list [list $root 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net level
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$net eq $root} { dict incr tree root_sinks }
            if {[is_repeater $master]} {
                dict incr tree buffers
                if {$net eq $root} { dict incr tree root_buffers }
            } elseif {[string match ICG* $master]} {
                dict incr tree gates
            } else {
                dict incr tree sinks
                if {$net eq $root} { dict incr tree root_registers }
                dict set tree levels [expr {max([dict get $tree levels], $level)}]
                continue
            }
            set next [output_net $inst]
            if {$next ne "NULL"} { lappend pending [list $next [expr {$level + 1}]] }
        }
    }
    return $tree
}

set trees {}
set tree_built 0
foreach clock $clocks {
    dict set trees $clock [walk_tree $clock]
    if {[dict get $trees $clock root_buffers]} { set tree_built 1 }
}

# ------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------

# The SDC propagates the clocks and takes port budgets from the mean
# arrival once it is told that a tree is built
set ::clock_tree_built $tree_built
set ::env(TEXEL_ETA_MODE) func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $resistance_m8
set_layer_rc -layer M9 -resistance $resistance_m9

proc has_route_guides {} {
    foreach net [[block] getNets] {
        if {[llength [$net getGuides]]} { return 1 }
    }
    return 0
}

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(CHECK_SPEF)
    }
    puts "parasitics: SPEF $::env(CHECK_SPEF)"
} elseif {[has_route_guides]} {
    estimate_parasitics -global_routing
    puts "parasitics: estimated from the global routing guides"
} else {
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}
puts "mode: func, clock tree [expr {$tree_built ? "built" : "not built"}], arrivals midway between early and late"

# ------------------------------------------------------------------
# Arrivals at clock pins
# ------------------------------------------------------------------

sta::worst_slack_cmd max

# {clock corner} -> arrival of the active edge in ps, midway between the
# early and late derated values
proc pin_arrivals {pin edge} {
    set vertex [lindex [$pin vertices] 0]
    set bounds {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> corner clock mark]} {
                error "unparsed clock tag at [get_full_name $pin]: [$path tag]"
            }
            if {$mark ne [expr {$edge eq "rise" ? "^" : "v"}]} continue
            set time [expr {[$path arrival] * 1e12}]
            set key [list $clock $corner]
            if {![dict exists $bounds $key]} {
                dict set bounds $key [list $time $time]
            }
            lassign [dict get $bounds $key] early late
            if {$side eq "min"} {
                set early [expr {min($early, $time)}]
            } else {
                set late [expr {max($late, $time)}]
            }
            dict set bounds $key [list $early $late]
        }
        $paths finish
    }
    return [dict map {key pair} $bounds { expr {([lindex $pair 0] + [lindex $pair 1]) / 2} }]
}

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

# arrivals: {clock corner kind} -> {pin arrival ...}, kind register or macro
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} { lappend macro_masters [$master getName] }
    }
}

set arrivals {}
set slews {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set master [[[$pin instance] cell] name]
    set kind [expr {$master in $macro_masters ? "macro" : "register"}]
    set edge [expr {[regexp {^(SDFL|DFFL)} $master] ? "fall" : "rise"}]
    set times [pin_arrivals $pin $edge]
    if {![dict size $times]} {
        if {$unclocked < 5} { puts "  [get_full_name $pin] sees no clock" }
        incr unclocked
        continue
    }
    dict for {key time} $times {
        lassign $key clock corner
        dict lappend arrivals [list $clock $corner $kind] $pin $time
        if {![dict exists $slews $clock $corner]} { dict set slews $clock $corner {0.0 ""} }
        set slew [pin_slew $pin $corner]
        if {$slew > [lindex [dict get $slews $clock $corner] 0]} {
            dict set slews $clock $corner [list $slew [get_full_name $pin]]
        }
    }
}
if {$unclocked} {
    fail "$unclocked register or macro clock pins see no clock"
}

# ------------------------------------------------------------------
# Registers on port paths
# ------------------------------------------------------------------

# Ports bounded only by a max delay that ignores clock latency (the
# asynchronous resets) do not depend on the tree and are left out.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [$clock sources] { lappend clock_ports [get_full_name $source] }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend data_inputs $port }
}

set port_registers {}
foreach path_end [find_timing_paths -from $data_inputs -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1] {
    if {[$path_end is_path_delay]} continue
    dict set port_registers [get_full_name [[$path_end pin] instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
    if {[$pin is_top_level_port]} continue
    dict set port_registers [get_full_name [$pin instance]] 1
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

foreach clock $clocks {
    set tree [dict get $trees $clock]
    puts [format "%-9s tree: %d buffers, %d clock gates, %d levels, %d sinks, %d sinks on the port net" \
        $clock [dict get $tree buffers] [dict get $tree gates] [dict get $tree levels] \
        [dict get $tree sinks] [dict get $tree root_sinks]]

    set sta_clock [sta::find_clock $clock]
    if {$sta_clock eq "NULL"} {
        fail "$clock is not defined in the SDC"
        continue
    }
    if {![$sta_clock is_propagated]} {
        fail "$clock is ideal, no clock tree is built"
        continue
    }
    if {[dict get $tree root_registers] && [dict get $tree root_sinks] > $root_sink_limit} {
        fail "[dict get $tree root_registers] clock pins of $clock hang on its port net, which has [dict get $tree root_sinks] sinks (limit $root_sink_limit)"
    }

    foreach corner $corners {
        set key [list $clock $corner register]
        if {![dict exists $arrivals $key]} {
            fail "$clock reaches no register at $corner"
            continue
        }
        set registers [dict get $arrivals $key]
        set macros [expr {[dict exists $arrivals [list $clock $corner macro]] ? [dict get $arrivals [list $clock $corner macro]] : {}}]
        set register_times [dict values $registers]
        set all_times [concat $register_times [dict values $macros]]
        set register_mean [mean $register_times]

        set earliest [tcl::mathfunc::min {*}$register_times]
        set latest   [tcl::mathfunc::max {*}$register_times]
        set skew     [expr {$latest - $earliest}]
        puts [format "%-9s %-5s latency %7.1f min %7.1f mean %7.1f max ps over %d registers and %d macros" \
            $clock $corner [tcl::mathfunc::min {*}$all_times] [mean $all_times] \
            [tcl::mathfunc::max {*}$all_times] [dict size $registers] [dict size $macros]]
        if {[dict size $macros]} {
            set macro_times [dict values $macros]
            puts [format "%-9s %-5s macros  %7.1f min %7.1f max ps" $clock $corner \
                [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
        }
        puts [format "%-9s %-5s skew    %7.1f ps over registers" $clock $corner $skew]
        if {$clock eq "clk" && $skew > $skew_limit_clk} {
            fail [format "%s skew %.1f ps at %s, limit %.0f ps" $clock $skew $corner $skew_limit_clk]
        }

        # Port budgets count from the mean arrival of all registers, so
        # port registers are measured against that mean
        set port_times {}
        set furthest 0.0
        set furthest_pin ""
        dict for {pin time} $registers {
            if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
            lappend port_times $time
            set offset [expr {abs($time - $register_mean)}]
            if {$offset >= $furthest} {
                set furthest $offset
                set furthest_pin [get_full_name $pin]
            }
        }
        if {![llength $port_times]} {
            fail "$clock has no register on a port path at $corner"
        } else {
            set port_skew [expr {[tcl::mathfunc::max {*}$port_times] - [tcl::mathfunc::min {*}$port_times]}]
            puts [format "%-9s %-5s ports   %7.1f ps skew over %d port registers, %.1f ps from the mean at %s" \
                $clock $corner $port_skew [llength $port_times] $furthest $furthest_pin]
        }

        lassign [dict get $slews $clock $corner] slew slew_pin
        puts [format "%-9s %-5s slew    %7.1f ps worst clock pin at %s" $clock $corner $slew $slew_pin]
    }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {[llength $failures]} {
    puts "clock_tree_report: [llength $failures] failures"
    exit 1
}
puts "clock_tree_report: passed"
