# ------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] route_common.tcl]
set flow_scripts [file dirname [file normalize [info script]]]

# Slew and capacitance margin, in percent, of the repair on the routed
# database
set eco_design_margin 20

load_route_stage route
release_fence

set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock  $min_clock_layer-$max_routing_layer

# Extraction runs in a child session (flow/extract.tcl): OpenRCX rewrites
# the wires it reads, and the router would then start again from broken
# connections. The kit has one rule set, read for both corners.
proc extract_stage {name} {
    global build_dir flow_scripts
    set spef [file join $build_dir $name.spef]
    set log  [file join $build_dir logs ${name}_extract.log]
    set ::env(EXTRACT_STAGE) $name
    set ::env(EXTRACT_SPEF)  $spef
    puts "eco: extracting $name in a child session, log in $log"
    if {[catch {exec [info nameofexecutable] -no_splash -exit -threads [ord::thread_count] \
                     [file join $flow_scripts extract.tcl] >& $log} message]} {
        error "eco: extraction of $name failed: $message"
    }
    if {![file exists $spef]} {
        error "eco: extraction of $name wrote no $spef"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc report_slack {label} {
    foreach corner {slow fast} {
        puts [format "%s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
}

extract_stage route
report_slack "before ECO"
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}

set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical slew and capacitance misses"
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
    puts "eco: no violation on the routed database, nothing changed"
    file copy -force [file join $build_dir route.odb] [file join $build_dir eco.odb]
    file copy -force [file join $build_dir route.spef] [file join $build_dir eco.spef]
    exit
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

set before {}
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
# Routed wires in the dense register-file region carry about twice the
# capacitance that global routing estimated, which left slew and
# capacitance misses there (run4: 1,733 pins over the 320 ps slew limit
# at SS). New and changed nets are estimated from global routing again,
# so the repair keeps a margin.
repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0 -skip_buffer_removal
}
if {[sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 2
}

# Only new and resized cells may move
set changed {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } elseif {[is_standard_cell $inst]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] new or resized cells"
adopt_region_cells
detailed_placement
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Every net on a changed cell is routed again
proc destroy_wires {nets} {
    set destroyed 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

proc add_nets {nets_name inst} {
    upvar 1 $nets_name nets
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set nets [$net getName] $net
    }
}

set touched {}
foreach inst $changed {
    add_nets touched $inst
}
puts "eco: [destroy_wires $touched] nets routed again"

# The router computes access points only for the pins of unrouted nets.
# Once it rips up an untouched net next to a new or resized cell, whose
# pin it has no access point for, it stops with DRT-1231 (run4). The
# nets of the neighbours are therefore routed again too, within a
# window that grows if the router still stops.
set bin_size [dbu 5.0]
set bins {}
foreach inst [[block] getInsts] {
    if {![is_standard_cell $inst]} continue
    set box [$inst getBBox]
    dict lappend bins [expr {[$box xMin] / $bin_size}],[expr {[$box yMin] / $bin_size}] $inst
}

proc neighbour_nets {changed reach_x reach_y} {
    global bins bin_size
    set nets {}
    foreach inst $changed {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach_x}]
        set x1 [expr {[$box xMax] + $reach_x}]
        set y0 [expr {[$box yMin] - $reach_y}]
        set y1 [expr {[$box yMax] + $reach_y}]
        for {set bx [expr {$x0 / $bin_size - 1}]} {$bx <= $x1 / $bin_size} {incr bx} {
            for {set by [expr {$y0 / $bin_size - 1}]} {$by <= $y1 / $bin_size} {incr by} {
                if {![dict exists $bins $bx,$by]} continue
                foreach other [dict get $bins $bx,$by] {
                    set near [$other getBBox]
                    if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
                    add_nets nets $other
                }
            }
        }
    }
    return $nets
}

# Global routing ends first: it takes a destroyed wire for a changed
# net, and routed every neighbour net again in run4 (over an hour). The
# neighbours keep their guides from the first global route.
global_route -end_incremental

set reaches {{1.5 0.3} {5.0 1.0} {15.0 3.0}}
set attempt 0
foreach reach $reaches {
    incr attempt
    lassign $reach reach_x reach_y
    set neighbours [neighbour_nets $changed [dbu $reach_x] [dbu $reach_y]]
    puts "eco: attempt $attempt, [destroy_wires $neighbours] neighbour nets within $reach_x um and $reach_y um routed again"
    set failed [catch {
        detailed_route \
            -droute_end_iter $drt_end_iteration \
            -output_drc [file join $build_dir eco_drc.rpt] \
            -verbose 1
    } message]
    if {!$failed} break
    puts "eco: detailed routing stopped: $message"
    if {![string match *DRT-1231* $message] || $attempt == [llength $reaches]} {
        error "eco: detailed routing failed: $message"
    }
}

if {![design_is_routed]} {
    error "eco: some nets are not routed"
}

# ------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------

require_supplies
require_legal_macros
check_placement -verbose
save_stage eco

extract_stage eco
report_slack "after ECO"
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}
