# ------------------------------------------------------------------
# eco_route.tcl
# Detailed routing of the ECO, in a session of its own
# ------------------------------------------------------------------

# The ECO stage (flow/eco.tcl) writes the repaired, placed and globally
# routed database to the stage ECO_ROUTE_STAGE (eco_placed) and runs this script as a child
# process for each routing attempt. On success it saves eco.odb; when
# the router stops (DRT-1231), the parent reads the pin from this
# session's log, frees more nets and starts another attempt.

source [file join [file dirname [info script]] route_common.tcl]

if {![info exists ::env(ECO_ROUTE_STAGE)] ||
    ![file exists [file join $build_dir $::env(ECO_ROUTE_STAGE).odb]]} {
    error "eco_route: ECO_ROUTE_STAGE names no saved stage"
}

set ::clock_tree_built 1
load_route_stage $::env(ECO_ROUTE_STAGE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock  $min_clock_layer-$max_routing_layer

detailed_route \
    -droute_end_iter $drt_end_iteration \
    -output_drc [file join $build_dir eco_drc.rpt] \
    -verbose 1

if {![design_is_routed]} {
    error "eco_route: some nets are not routed"
}
check_antennas -report_file [file join $build_dir eco_antennas.rpt]
require_supplies
require_legal_macros
check_placement -verbose
save_stage eco
