# ------------------------------------------------------------------
# extract.tcl
# Parasitic extraction of a routed stage, in a session of its own
# ------------------------------------------------------------------

# OpenRCX rewrites the wires it extracts and drops the router's patch
# shapes, so a database that is routed further or saved must not be
# extracted in the same session. The ECO stage runs this script as a
# child process on the stage named by EXTRACT_STAGE and writes
# EXTRACT_SPEF.

source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

foreach name {EXTRACT_STAGE EXTRACT_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "extract: $name is not set"
    }
}

set ::clock_tree_built 1
load_route_stage $::env(EXTRACT_STAGE)
if {![design_is_routed]} {
    error "extract: $::env(EXTRACT_STAGE) has unrouted nets"
}

# The kit has one extraction rule set, which stands for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_STAGE) written to $::env(EXTRACT_SPEF)"

# With EXTRACT_REPORT set, the stage's slack is reported from the
# extraction at both corners
if {[info exists ::env(EXTRACT_REPORT)] && $::env(EXTRACT_REPORT) ne ""} {
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(EXTRACT_SPEF)
    }
    report_slack "after ECO"
    puts "extract: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
    foreach corner {slow fast} {
        report_checks -path_delay max -corner $corner -group_path_count 5 -format end
        report_checks -path_delay min -corner $corner -group_path_count 5 -format end
    }
}
