# ------------------------------------------------------------------
# regfile_lane_slack.tcl
# SLVT share and register-file-to-lane slack
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow route_common.tcl]

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

# The steps of load_route_stage, taken one by one because the SDC has
# to know whether a clock tree is built before it is read
read_libraries
read_db $::env(CHECK_ODB)
foreach vt $vt_list {
    set library asap7sc7p5t_28_[vt_tag $vt]_1x_220121a
    if {[[ord::get_db] findLib $library] eq "NULL"} {
        read_lef $platform_dir/lef/$library.lef
    }
}

set tree_built 0
foreach port {clk ring_clk} {
    foreach iterm [[[[block] findBTerm $port] getNet] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            set tree_built 1
        }
    }
}
set ::clock_tree_built $tree_built
read_constraints

proc has_route_guides {} {
    foreach net [[block] getNets] {
        if {[llength [$net getGuides]]} { return 1 }
    }
    return 0
}

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(CHECK_SPEF)
    }
    puts "parasitics: SPEF $::env(CHECK_SPEF)"
} elseif {[has_route_guides]} {
    estimate_parasitics -global_routing
    puts "parasitics: estimated from the global routing guides"
} else {
    if {$tree_built} { set_wire_rc -clock -layer $cts_wire_layer }
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}
puts "mode: merged, clocks [expr {$tree_built ? "propagated through the built tree" : "ideal"}]"

set failures 0

# ------------------------------------------------------------------
# Register file and lanes
# ------------------------------------------------------------------

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] $cell
}

proc module_registers {module} {
    global registers
    set found {}
    foreach inst [module_members $module] {
        set name [plain_name $inst]
        if {[dict exists $registers $name]} {
            lappend found [dict get $registers $name]
        }
    }
    if {![llength $found]} {
        error "module $module has no registers"
    }
    return $found
}

set regfile [module_registers lane_regfile]
set lanes   [module_registers mac_lane]
puts "register file: [llength $regfile] registers, lanes: [llength $lanes] registers"

proc data_inputs {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "D"} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Operand registers of every lane
set operands {}
foreach cell $lanes {
    if {[regexp {/operand_[ab]\[[0-9]+\]} [get_full_name $cell]]} {
        lappend operands $cell
    }
}
puts "lane operand registers: [llength $operands]"

# Read and write endpoints
set endpoint_groups [list \
    "register file to lanes" [data_inputs $operands] \
    "lanes to register file" [data_inputs $regfile]]
foreach {label endpoints} $endpoint_groups {
    puts [format "%-22s %4d endpoints" $label [llength $endpoints]]
    if {![llength $endpoints]} {
        puts "FAIL: $label has no endpoint"
        incr failures
    }
}

# A damage is applied to the timed design, so that it can take its
# target from a path
if {[info exists ::env(CHECK_DAMAGE)]} {
    source $::env(CHECK_DAMAGE)
}

# ------------------------------------------------------------------
# Threshold mix
# ------------------------------------------------------------------

set summary [cell_summary]
set share [expr {double([dict get $summary slvt]) / [dict get $summary cells]}]
puts [format "SLVT cells: %d of %d (%.1f%%), limit %.0f%%" [dict get $summary slvt] \
    [dict get $summary cells] [expr {100 * $share}] [expr {100 * $slvt_share_max}]]
if {$share > $slvt_share_max} {
    puts "FAIL: SLVT share above its limit"
    incr failures
}

# ------------------------------------------------------------------
# Paths between register file and lanes
# ------------------------------------------------------------------

foreach corner {slow fast} {
    set worst {}
    foreach {label endpoints} $endpoint_groups {
        if {![llength $endpoints]} continue
        set paths [find_timing_paths -to $endpoints -path_delay max -corner $corner -group_path_count 1]
        if {![llength $paths]} {
            puts "FAIL: no timed path from $label at $corner"
            incr failures
            continue
        }

        set path_end {}
        foreach path $paths {
            if {$path_end eq "" || [$path slack] < [$path_end slack]} {
                set path_end $path
            }
        }
        set slack [sta::time_sta_ui [$path_end slack]]
        set pins [[$path_end path] pins]
        set start [get_full_name [lindex $pins 0]]
        foreach pin [lreverse $pins] {
            set name [get_full_name $pin]
            if {[regexp {^(.*)/CLK$} $name -> cell] && [dict exists $registers $cell]} {
                set start $name
                break
            }
        }
        puts [format "%-22s %-4s setup slack %7.1f ps, %d pins, %s -> %s" $label $corner $slack \
            [llength $pins] $start [get_full_name [$path_end pin]]]

        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            puts "FAIL: $label has negative slack at $corner"
            incr failures
        }
    }
    if {$worst ne ""} {
        puts [format "%-22s %-4s setup slack %7.1f ps" "worst" $corner $worst]
    }
}

if {$failures} {
    puts "regfile_lane_slack: $failures failures"
    exit 1
}
puts "regfile_lane_slack: passed"
