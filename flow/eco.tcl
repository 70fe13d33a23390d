# ------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]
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
proc extract_stage_only {name} {
    global build_dir flow_scripts
    set spef [file join $build_dir $name.spef]
    set log  [file join $build_dir logs ${name}_extract.log]
    set ::env(EXTRACT_STAGE) $name
    set ::env(EXTRACT_SPEF)  $spef
    puts "eco: extracting $name in a child session, log in $log"
    if {[catch {exec [info nameofexecutable] -no_splash -exit -threads [ord::thread_count] \
                     [file join $flow_scripts extract.tcl] >& $log} message]} {
        error "eco: extraction of $name failed (log $log): $message"
    }
    if {![file exists $spef]} {
        error "eco: extraction of $name wrote no $spef"
    }
    return $spef
}

proc extract_stage {name} {
    set spef [extract_stage_only $name]
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

extract_stage route
report_slack "before ECO"
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}

proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc is_clean {} {
    return [expr {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 && [electrical_misses] == 0}]
}

puts "eco: [electrical_misses] slew and capacitance misses"
if {[is_clean]} {
    puts "eco: no violation on the routed database, nothing changed"
    file copy -force [file join $build_dir route.odb] [file join $build_dir eco.odb]
    file copy -force [file join $build_dir route.spef] [file join $build_dir eco.spef]
    exit
}

set before [master_names]

# ------------------------------------------------------------------
# Round 1: threshold-voltage swaps only
# ------------------------------------------------------------------

# Threshold-voltage swaps keep every wire (flow/vt_swap.tcl). Detailed
# routing of the whole block takes about two hours at this size (run4: 2 h 08 min, 32 GB), and the router reroutes
# every net when it starts on a routed database (run4 ECO, fourth
# attempt: its first pass ran at the pace of the first route), so this
# round comes first and the second round runs only if it leaves misses.
vt_round $before
report_slack "after Vt swaps"
puts "eco: [electrical_misses] slew and capacitance misses after Vt swaps"

if {[is_clean]} {
    require_supplies
    require_legal_macros
    save_stage eco
    # The wires are those of route.odb; the final stage extracts again
    file copy -force [file join $build_dir route.spef] [file join $build_dir eco.spef]
    puts "eco: closed by Vt swaps alone"
    exit
}

# ------------------------------------------------------------------
# Round 2: buffering and sizing, then routing again
# ------------------------------------------------------------------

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
    if {![needs_routing $inst $before]} {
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

# The router's pin access depends on a cell's neighbours in its row.
# Next to a new or resized cell, a routed pin of an untouched cell can
# lose its access point, and the router stops with DRT-1231 once it rips
# that net up (run4). The nets of the cells that abut a changed cell in
# its row are therefore routed again as well; any further pin that the
# router names is freed with its row neighbours and the routing is run
# again.
set bin_size [dbu 5.0]
set bins {}
foreach inst [[block] getInsts] {
    if {![is_standard_cell $inst]} continue
    set box [$inst getBBox]
    dict lappend bins [expr {[$box xMin] / $bin_size}],[expr {[$box yMin] / $bin_size}] $inst
}

# Nets of the cells in the same row as each of insts within reach_x
proc row_neighbour_nets {insts reach_x} {
    global bins bin_size
    set nets {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach_x}]
        set x1 [expr {[$box xMax] + $reach_x}]
        set y0 [$box yMin]
        set y1 [$box yMax]
        for {set bx [expr {$x0 / $bin_size - 1}]} {$bx <= $x1 / $bin_size} {incr bx} {
            for {set by [expr {$y0 / $bin_size - 1}]} {$by <= $y1 / $bin_size} {incr by} {
                if {![dict exists $bins $bx,$by]} continue
                foreach other [dict get $bins $bx,$by] {
                    set near [$other getBBox]
                    if {[$near xMax] < $x0 || [$near xMin] > $x1} continue
                    if {[$near yMax] <= $y0 || [$near yMin] >= $y1} continue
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

set neighbours [row_neighbour_nets $changed [dbu 0.1]]
puts "eco: [destroy_wires $neighbours] nets of abutting cells routed again"

# Detailed routing runs in child sessions of flow/eco_route.tcl, one an
# attempt, since the router cannot be started again in a session where
# it stopped with an error
proc find_pin_inst {pin} {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [[block] findInst $inst_name]
    if {$inst ne "NULL"} { return $inst }
    set plain [string map {\\/ / \\\[ \[ \\\] \]} $inst_name]
    foreach inst [[block] getInsts] {
        if {[plain_name $inst] eq $plain} { return $inst }
    }
    error "eco: the router named pin $pin, whose cell is not in the database"
}

set placed_stage eco_placed
set placed_db [file join $build_dir $placed_stage.odb]
set max_attempts 6
for {set attempt 1} {1} {incr attempt} {
    write_db $placed_db
    set log [file join $build_dir logs eco_route_$attempt.log]
    puts "eco: detailed routing, attempt $attempt, log in $log"
    set ::env(ECO_ROUTE_STAGE) $placed_stage
    set start [clock seconds]
    set failed [catch {exec [info nameofexecutable] -no_splash -exit -threads [ord::thread_count] \
                           [file join $flow_scripts eco_route.tcl] >& $log} message]
    puts "eco: attempt $attempt took [expr {[clock seconds] - $start}] s"
    if {!$failed} break
    set text [read [set channel [open $log]]]
    close $channel
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        lappend pins $pin
    }
    if {[llength $pins] == 0 || $attempt == $max_attempts} {
        error "eco: detailed routing failed in attempt $attempt (log $log): $message"
    }
    set insts {}
    foreach pin [lsort -unique $pins] {
        puts "eco: pin $pin has no access point"
        lappend insts [find_pin_inst $pin]
    }
    set freed [row_neighbour_nets $insts [dbu 2.0]]
    puts "eco: [destroy_wires $freed] nets around those pins routed again"
}
file delete $placed_db

# ------------------------------------------------------------------
# Extraction, a last Vt round and the reports, in child sessions
# ------------------------------------------------------------------

extract_stage_only eco

# A last round of Vt swaps on the extracted result, in a child session
set log [file join $build_dir logs eco_vt.log]
puts "eco: Vt swaps on the routed ECO in a child session, log in $log"
if {[catch {exec [info nameofexecutable] -no_splash -exit -threads [ord::thread_count] \
                 [file join $flow_scripts eco_vt.tcl] >& $log} message]} {
    error "eco: the Vt round on the routed ECO failed (log $log): $message"
}
set channel [open $log]
foreach line [split [read $channel] \n] {
    if {[regexp {^(routed ECO|after ECO|eco:)} $line]} { puts $line }
}
close $channel
