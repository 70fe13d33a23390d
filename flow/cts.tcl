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
# Constraints on the built tree
# ------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which the
# SDC reads from the tree once it is marked as built
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $cts_wire_layer

adopt_region_cells
detailed_placement
estimate_parasitics -placement

report_clock_skew
report_clock_latency -include_internal_latency -digits 1 > [file join $build_dir cts_latency.rpt]

# ------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------

repair_design
adopt_region_cells
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $cts_setup_margin
adopt_region_cells
detailed_placement
estimate_parasitics -placement

repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_percent
adopt_region_cells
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
