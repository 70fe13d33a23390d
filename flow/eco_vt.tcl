# ------------------------------------------------------------------
# eco_vt.tcl
# Threshold-voltage swaps on the routed ECO database, in a session of
# its own
# ------------------------------------------------------------------

# Routing again changes every wire, so the ECO stage (flow/eco.tcl) ends
# with a round of Vt swaps on the extracted result (flow/vt_swap.tcl).
# The swaps keep every wire, so eco.spef still describes the database.

source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]

set ::clock_tree_built 1
load_route_stage eco
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner [file join $build_dir eco.spef]
}

proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

report_slack "routed ECO"
puts "eco: [electrical_misses] slew and capacitance misses on the routed ECO"
vt_round [master_names]
report_slack "after ECO"
puts "eco: [electrical_misses] slew and capacitance misses after ECO"
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}

require_supplies
require_legal_macros
save_stage eco
