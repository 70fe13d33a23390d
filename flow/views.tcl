# ------------------------------------------------------------------
# views.tcl
# Hand-off timing model and abstract for one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] route_common.tcl]

# One corner a session: with several loaded, a fast view takes the slow
# corner's clock-to-output and hides hold misses at the top
set corner $::env(VIEW_CORNER)
if {$corner ni {slow typical fast}} {
    error "views: VIEW_CORNER must be slow, typical or fast"
}

read_db [file join $build_dir final.odb]
foreach vt $vt_list {
    set library asap7sc7p5t_28_[vt_tag $vt]_1x_220121a
    if {[[ord::get_db] findLib $library] eq "NULL"} {
        read_lef $platform_dir/lef/$library.lef
    }
}
# The typical libraries differ from the slow ones by the corner tag only
if {$corner eq "typical"} {
    set files [string map {_SS_ _TT_} [liberty_files slow]]
} else {
    set files [liberty_files $corner]
}
foreach file $files {
    read_liberty $file
}
source $platform_dir/setRC.tcl
read_sdc [file join $project_dir constraints texel_eta_views.sdc]
read_spef [file join $build_dir final.spef]

set views_dir [file join $build_dir views]
file mkdir $views_dir
write_timing_model -library_name texel_eta_$corner -cell_name texel_eta [file join $views_dir texel_eta_$corner.lib]

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views_dir texel_eta.lef]
}
