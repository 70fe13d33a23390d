# ------------------------------------------------------------------
# route.tcl
# Detailed routing on M2 to M7
# ------------------------------------------------------------------

source [file join [file dirname [info script]] route_common.tcl]

load_route_stage grt

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
    error "route: the database holds no global routes"
}

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock  $min_clock_layer-$max_routing_layer

detailed_route \
    -droute_end_iter $drt_end_iteration \
    -output_drc [file join $build_dir route_drc.rpt] \
    -drc_report_iter_step 10 \
    -verbose 1

# ------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------

check_antennas -report_file [file join $build_dir route_antennas.rpt]
if {![design_is_routed]} {
    error "route: some nets are not routed"
}

require_supplies
require_legal_macros
report_design_area

save_stage route
