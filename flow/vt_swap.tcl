# ------------------------------------------------------------------
# vt_swap.tcl
# Threshold-voltage swaps on a routed database
# ------------------------------------------------------------------

# An LVT cell and its SLVT twin differ in the kit's LEF only in the
# threshold-voltage implant layer: size, pins and obstructions are the
# same, so a swap keeps every wire.

# The twin of a master in another Vt, or NULL
proc vt_twin {master_name to_vt} {
    foreach vt {LVT RVT SLVT} {
        set suffix _ASAP7_75t_[vt_tag $vt]
        if {[string match *$suffix $master_name]} {
            set twin [string range $master_name 0 end-[string length $suffix]]_ASAP7_75t_[vt_tag $to_vt]
            return [[ord::get_db] findMaster $twin]
        }
    }
    return NULL
}

# True if a cell is new or changed master other than to its Vt twin;
# before is a dict of instance name to master name
proc needs_routing {inst before} {
    set name [$inst getName]
    if {![dict exists $before $name]} { return 1 }
    set old [dict get $before $name]
    set new [[$inst getMaster] getName]
    if {$old eq $new} { return 0 }
    regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_base
    regsub {_ASAP7_75t_(L|R|SL)$} $new {} new_base
    return [expr {$old_base ne $new_base}]
}

proc master_names {} {
    set names {}
    foreach inst [[block] getInsts] {
        dict set names [$inst getName] [[$inst getMaster] getName]
    }
    return $names
}

# Setup: the data cells of each path under the margin go to SLVT, the
# worst paths first, until none is under it or none has an LVT cell left.
# (repair_timing -sequence vt_swap stopped with a segmentation fault on
# run4's routed database with extracted parasitics.)
proc swap_failing_paths {max_rounds {margin 0.0}} {
    set swapped 0
    for {set round 1} {$round <= $max_rounds && [sta::worst_slack -max] < $margin} {incr round} {
        set count 0
        foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
                              -endpoint_path_count 1 -slack_max $margin] {
            set end_inst [[sta::sta_to_db_pin [$path_end pin]] getInst]
            # Pins run from the endpoint back; the launch clock pin ends the data part
            foreach pin [[$path_end path] pins] {
                if {[get_property $pin is_register_clock]} break
                set db_pin [sta::sta_to_db_pin $pin]
                if {$db_pin eq "NULL"} continue
                set inst [$db_pin getInst]
                if {$inst eq $end_inst} continue
                set twin [vt_twin [[$inst getMaster] getName] SLVT]
                if {$twin ne "NULL" && $twin ne [$inst getMaster]} {
                    $inst swapMaster $twin
                    incr count
                }
            }
        }
        puts [format "eco: Vt pass %d: %d cells to SLVT, setup %.1f ps" $round $count [sta::worst_slack -max]]
        incr swapped $count
        if {$count == 0} break
    }
    return $swapped
}

# Pins over the slew or capacitance limit
proc electrical_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[string match "*(VIOLATED)" [string trim $line]]} {
            lappend pins [lindex $line 0]
        }
    }
    return [lsort -unique $pins]
}

# Drivers of pins over the slew or capacitance limit go to SLVT, whose
# stronger drive sharpens the edge on the same wire
proc swap_electrical_drivers {} {
    set swapped 0
    foreach pin_name [electrical_violators] {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [[sta::sta_to_db_pin $driver] getInst]
            set twin [vt_twin [[$inst getMaster] getName] SLVT]
            if {$twin ne "NULL" && $twin ne [$inst getMaster]} {
                $inst swapMaster $twin
                incr swapped
            }
        }
    }
    return $swapped
}

# One round of swaps, setup paths first; every change must be a Vt twin
# of the master in before
proc vt_round {before {setup_margin 0.0}} {
    if {[sta::worst_slack -max] < $setup_margin} {
        puts "eco: [swap_failing_paths 10 $setup_margin] cells on paths under the setup margin swapped to SLVT"
    }
    puts "eco: [swap_electrical_drivers] drivers of slew or capacitance misses swapped to SLVT"
    vt_round_check $before
}

# Every change against before must be a Vt twin, so that the wiring stands
proc vt_round_check {before} {
    set vt_swaps 0
    foreach inst [[block] getInsts] {
        if {[needs_routing $inst $before]} {
            error "eco: [$inst getName] changed size in a Vt round"
        }
        if {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} { incr vt_swaps }
    }
    puts "eco: $vt_swaps cells swapped to another Vt, wiring unchanged"
}

# Hold: the leaf clock buffer ahead of each endpoint under the hold
# margin goes to its SLVT twin, which brings the capturing clock earlier
# with every wire kept. A swap stays only if its endpoint's hold rises,
# the worst hold at either corner does not fall, setup stays at or above
# the lower of its value before and the floor, and no slew or capacitance
# miss appears; otherwise it is undone. The data
# paths of run8's one thin endpoint (u_capture/u_envcap write data, +0.0
# ps at FF) were all LVT with 631 ps of setup slack, and the kit's
# like-footprint downsizes (INVx1 to INVxp67) move the input pin off the
# router's access point, so only the clock side can move without routing.
proc worst_hold {} {
    return [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
}

proc worst_setup {} {
    return [expr {min([sta::worst_slack -max -corner slow], [sta::worst_slack -max -corner fast])}]
}

# The driver of the clock net at the endpoint's instance: a register's
# clock pin, or a macro's clock input, whose net is a clock net
proc capture_leaf_driver {endpoint_pin} {
    set cell [get_cells -of_objects $endpoint_pin]
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "input"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set db_net [sta::sta_to_db_net $net]
        if {![get_property $pin is_register_clock] && [$db_net getSigType] ne "CLOCK"} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            return [[sta::sta_to_db_pin $driver] getInst]
        }
    }
    return NULL
}

proc swap_hold_leaves {margin max_rounds {setup_floor 0.0}} {
    set tried {}
    set swapped 0
    for {set round 1} {$round <= $max_rounds && [worst_hold] < $margin} {incr round} {
        set count 0
        # The endpoints and drivers are found before any swap: a swap
        # retimes the design and leaves the path objects of
        # find_timing_paths dangling (a segmentation fault in
        # sta::Path::vertex on run10's routed database, the first run
        # whose hold was under the margin here)
        set candidates {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 100 \
                              -endpoint_path_count 1 -slack_max $margin] {
            set endpoint [$path_end pin]
            lappend candidates [list $endpoint [capture_leaf_driver $endpoint]]
        }
        foreach candidate $candidates {
            lassign $candidate endpoint driver
            if {$driver eq "NULL" || [lsearch -exact $tried [$driver getName]] >= 0} continue
            lappend tried [$driver getName]
            set master [$driver getMaster]
            set twin [vt_twin [$master getName] SLVT]
            if {$twin eq "NULL" || $twin eq $master} continue
            set end_before   [get_property $endpoint slack_min]
            set hold_before  [worst_hold]
            set setup_before [worst_setup]
            set misses_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
            $driver swapMaster $twin
            set end_after    [get_property $endpoint slack_min]
            set hold_after   [worst_hold]
            set setup_after  [worst_setup]
            set misses_after [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
            set line [format "%s (%s): endpoint hold %.1f to %.1f ps, worst hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
                          [$driver getName] [get_full_name $endpoint] $end_before $end_after \
                          $hold_before $hold_after $setup_before $setup_after]
            # A swap stays if its endpoint gains, the worst hold does not
            # fall, setup stays at or above min(before, floor) and no slew
            # or capacitance miss appears
            if {$end_after > $end_before && $hold_after >= $hold_before \
                    && $setup_after >= min($setup_before, $setup_floor) && $misses_after <= $misses_before} {
                puts "eco: hold leaf to SLVT: $line"
                incr count
            } else {
                $driver swapMaster $master
                puts "eco: hold leaf kept: $line"
            }
        }
        incr swapped $count
        if {$count == 0} break
    }
    return $swapped
}
