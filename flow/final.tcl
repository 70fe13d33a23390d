# ------------------------------------------------------------------
# final.tcl
# Fill, extraction and the final views
# ------------------------------------------------------------------

source [file join [file dirname [info script]] route_common.tcl]

load_route_stage eco

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose
require_supplies
require_legal_macros
if {![design_is_routed]} {
    error "final: some nets are not routed"
}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# Extraction drops the router's patches, so the views are written first

set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only [file join $build_dir final.v]
write_def [file join $build_dir final.def]

save_stage final

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir final.spef]
foreach corner {slow fast} {
    read_spef -corner $corner [file join $build_dir final.spef]
}

foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end
    report_checks -path_delay max -corner $corner -digits 1
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end
    report_checks -path_delay min -corner $corner -digits 1
}
report_clock_skew
report_design_area
write_metrics final
