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

foreach name {EXTRACT_STAGE EXTRACT_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "extract: $name is not set"
    }
}

load_route_stage $::env(EXTRACT_STAGE)
if {![design_is_routed]} {
    error "extract: $::env(EXTRACT_STAGE) has unrouted nets"
}

# The kit has one extraction rule set, which stands for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_STAGE) written to $::env(EXTRACT_SPEF)"

