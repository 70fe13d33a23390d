# ------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] route_common.tcl]

load_route_stage route
release_fence

set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock  $min_clock_layer-$max_routing_layer

set rules [file join $platform_dir rcx_patterns.rules]
define_process_corner -ext_model_index 0 X

# The kit has one extraction rule set, which stands for both corners
proc extract_both_corners {name} {
    global rules build_dir
    extract_parasitics -ext_model_file $rules
    set spef [file join $build_dir $name.spef]
    write_spef $spef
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

extract_both_corners route
report_slack "before ECO"

set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
# Extraction drops the router's patches, so an unchanged database is
# copied rather than written again
if {$setup_slack >= 0 && $hold_slack >= 0} {
    puts "eco: no violation on the routed database, nothing changed"
    file copy -force [file join $build_dir route.odb] [file join $build_dir eco.odb]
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
if {$setup_slack < 0} {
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
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route \
    -droute_end_iter $drt_end_iteration \
    -output_drc [file join $build_dir eco_drc.rpt] \
    -verbose 1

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

extract_both_corners eco
report_slack "after ECO"
