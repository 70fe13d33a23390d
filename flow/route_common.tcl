# ------------------------------------------------------------------
# route_common.tcl
# Loading for stages from the clock tree on
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

# The placed database holds only the LVT library, so the other Vt
# libraries that repair may use are read into it after loading
proc load_route_stage {name} {
    global build_dir platform_dir vt_list
    read_libraries
    read_db [file join $build_dir $name.odb]
    foreach vt $vt_list {
        set library asap7sc7p5t_28_[vt_tag $vt]_1x_220121a
        if {[[ord::get_db] findLib $library] eq "NULL"} {
            read_lef $platform_dir/lef/$library.lef
        }
    }
    read_constraints
}

# After placement every cell is in place, and legalization only has to
# fit clock and repair buffers. The fence's group annealing takes several
# minutes a call at this size, so the fence is lifted from the tree on.
# The region itself stays for the reports.
proc release_fence {} {
    set released 0
    foreach group [[block] getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
            incr released
        }
        odb::dbGroup_destroy $group
    }
    puts "region: fence lifted from $released cells"
}
