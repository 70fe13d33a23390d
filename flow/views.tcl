# ------------------------------------------------------------------
# views.tcl
# Hand-off views of the final database, one session a task
# ------------------------------------------------------------------

source [file join [file dirname [info script]] route_common.tcl]

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

set task $::env(VIEW_TASK)
if {$task ni {slow typical fast func shift scan}} {
    error "views: VIEW_TASK must be a corner (slow, typical, fast), a mode (func, shift) or scan"
}
set views_dir [file normalize [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : [file join $build_dir views]}]]
file mkdir $views_dir

# ------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------

# Each mode's SDC is written resolved, with its reference pins and the
# slow corner's parasitics, so that the top level reads it without the
# project's Tcl. It needs the slow corner's SPEF from the corner tasks.
if {$task in {func shift}} {
    read_libraries
    read_db [file join $build_dir final.odb]
    foreach vt $vt_list {
        set library asap7sc7p5t_28_[vt_tag $vt]_1x_220121a
        if {[[ord::get_db] findLib $library] eq "NULL"} {
            read_lef $platform_dir/lef/$library.lef
        }
    }
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $resistance_m8
    set_layer_rc -layer M9 -resistance $resistance_m9

    set spef [file join $views_dir texel_eta_slow.spef]
    if {![file exists $spef]} {
        error "views: $spef is missing; the corner tasks run first"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }

    set ::clock_tree_built 1
    read_sdc [file join $project_dir constraints texel_eta_$task.sdc]
    write_sdc -no_timestamp [file join $views_dir texel_eta_$task.sdc]
    puts "views: mode $task written"
    exit
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# The scan loads of a net, through the buffers that repair put on it
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            }
        }
    }
    return $found
}

# Written as a DEF SCANCHAINS section, one ORDERED list a chain, under the
# component names of the final DEF. The partition is the chain's clock.
if {$task eq "scan"} {
    read_db [file join $build_dir final.odb]
    set block [ord::get_db_block]

    set chain_count [expr {$clk_chains + $ring_chains}]
    if {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
        error "views: port scan_in\[$chain_count\] is beyond the $chain_count chains of the settings"
    }

    set chains {}
    set chained {}
    set flop_total 0
    for {set index 0} {$index < $chain_count} {incr index} {
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            error "views: chain $index has no connected scan_in port"
        }
        set net [$scan_in getNet]
        set flops {}
        set clock ""
        set scan_out ""
        while 1 {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                error "views: chain $index branches or breaks after [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$index\]"}] with [llength $loads] scan loads"
            }
            lassign [lindex $loads 0] kind object
            if {$kind eq "port"} {
                set scan_out $object
                break
            }
            if {[dict exists $chained $object]} {
                error "views: [$object getName] is reached twice, again from chain $index"
            }
            dict set chained $object $index
            set root [clock_root $object]
            if {$clock eq ""} {
                set clock $root
            } elseif {$root ne $clock} {
                error "views: chain $index mixes $clock and $root at [$object getName]"
            }
            lappend flops $object
            set net [[$object findITerm QN] getNet]
            if {$net eq "NULL"} {
                error "views: [$object getName] in chain $index has no QN net"
            }
        }
        if {$scan_out ne "scan_out\[$index\]"} {
            error "views: chain $index ends on $scan_out"
        }
        if {[llength $flops] < 2} {
            error "views: chain $index holds [llength $flops] flops"
        }
        lappend chains [list $index $clock $flops]
        incr flop_total [llength $flops]
        puts [format "chain %d: %d flops on %s" $index [llength $flops] $clock]
    }

    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
    }
    if {$scan_flops != $flop_total} {
        error "views: the chains hold $flop_total of $scan_flops scan flops"
    }

    set file [file join $views_dir texel_eta.scandef]
    set stream [open $file w]
    puts $stream "VERSION 5.8 ;"
    puts $stream "DIVIDERCHAR \"/\" ;"
    puts $stream "BUSBITCHARS \"\[\]\" ;"
    puts $stream "DESIGN [$block getName] ;"
    puts $stream ""
    puts $stream "SCANCHAINS $chain_count ;"
    foreach chain $chains {
        lassign $chain index clock flops
        puts $stream "  - chain$index"
        puts $stream "    + PARTITION $clock MAXBITS [llength $flops]"
        puts $stream "    + START PIN scan_in\[$index\]"
        puts $stream "    + ORDERED"
        foreach inst $flops {
            puts $stream "      [$inst getName] ( IN SI ) ( OUT QN )"
        }
        puts $stream "    + STOP PIN scan_out\[$index\] ;"
    }
    puts $stream "END SCANCHAINS"
    puts $stream ""
    puts $stream "END DESIGN"
    close $stream
    puts "views: $chain_count scan chains of $flop_total flops written to $file"
    exit
}

# ------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------

# One corner a session: with several loaded, a fast view takes the slow
# corner's clock-to-output and hides hold misses at the top
set corner $task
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
source $platform_dir/liberty_suppressions.tcl
foreach file $files {
    read_liberty $file
}
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $resistance_m8
set_layer_rc -layer M9 -resistance $resistance_m9

# ------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------

# Extraction drops the router's patch shapes, so these come first
if {$corner eq "slow"} {
    set lef [file join $views_dir texel_eta.lef]
    write_abstract_lef -bloat_occupied_layers $lef

    # The bloated abstract blocks every used layer, M8 and M9 included,
    # and carries only the M9 pins. M8 and M9 hold nothing but the supply
    # mesh, so their blanket obstructions are taken out and the M8 straps
    # are added to the VDD and VSS pins. M1 to M7 are blocked over the
    # whole outline, since the bloated box stops short of the north edge.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set units [$block getDbUnitsPerMicron]
    set outline [format "RECT  0 0 %.3f %.3f ;" \
        [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]

    set straps {}
    foreach net {VDD VSS} {
        set rects {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
                lappend rects [format "RECT  %.3f %.3f %.3f %.3f ;" \
                    [expr {double([$box xMin] - [$die xMin]) / $units}] \
                    [expr {double([$box yMin] - [$die yMin]) / $units}] \
                    [expr {double([$box xMax] - [$die xMin]) / $units}] \
                    [expr {double([$box yMax] - [$die yMin]) / $units}]]
            }
        }
        if {![llength $rects]} {
            error "views: net $net has no M8 strap"
        }
        dict set straps $net $rects
    }

    set stream [open $lef]
    set lines [split [read $stream] "\n"]
    close $stream

    set edited {}
    set pin ""
    set in_obs 0
    set obs_layer ""
    set added {}
    set blocked {}
    foreach line $lines {
        regexp {^  PIN (\S+)} $line -> pin
        if {[regexp {^  END \S+} $line]} {
            set pin ""
        }
        if {[regexp {^  OBS\s*$} $line]} {
            set in_obs 1
        } elseif {[regexp {^  END\s*$} $line]} {
            set in_obs 0
        }

        if {$pin in {VDD VSS} && $pin ni $added && [regexp {^    END\s*$} $line]} {
            lappend edited "      LAYER M8 ;"
            foreach rect [dict get $straps $pin] {
                lappend edited "        $rect"
            }
            lappend added $pin
        }

        if {$in_obs && [regexp {^\s+LAYER (\S+) ;} $line -> obs_layer]} {
            if {[regexp {^M[1-7]$} $obs_layer]} {
                lappend edited $line "     $outline"
                lappend blocked $obs_layer
            } elseif {$obs_layer ni {M8 M9}} {
                lappend edited $line
            }
            continue
        }
        if {$in_obs && [regexp {^\s+RECT } $line] && [regexp {^M[1-9]$} $obs_layer]} continue
        lappend edited $line
    }
    if {[lsort $added] ne {VDD VSS} || [llength $blocked] != 7} {
        error "views: $lef has supply pins {$added} and obstructions on {$blocked}, expected VDD, VSS and M1 to M7"
    }

    set stream [open $lef w]
    puts -nonewline $stream [join $edited "\n"]
    close $stream

    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
        }
    }
    # The physical-only cells connect to the supplies alone, so the netlist
    # that holds them carries the supply pins too
    write_verilog -include_pwr_gnd [file join $views_dir texel_eta_physical.v]
    write_verilog -remove_cells $physical_only [file join $views_dir texel_eta.v]
}

# ------------------------------------------------------------------
# Timing constraints without drivers
# ------------------------------------------------------------------

# write_timing_model adds a port's driving cell into every arc of the
# model, where the top level then counts its own driver again. The views
# SDC is therefore the func mode SDC with set_driving_cell taken out.
set source_sdc [file join $project_dir constraints texel_eta.sdc]
set stream [open $source_sdc]
set lines [split [read $stream] "\n"]
close $stream

set kept {}
set removed 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string index [string trimright $line] end] eq "\\"} {
            error "views: a set_driving_cell command in $source_sdc runs over more than one line"
        }
        incr removed
        continue
    }
    lappend kept $line
}
if {!$removed || [regexp {\mset_driving_cell\M} [join $kept "\n"]]} {
    error "views: set_driving_cell in $source_sdc was not found on lines of its own"
}

set views_sdc [file join $views_dir texel_eta_views.sdc]
set stream [open $views_sdc w]
puts $stream "# Generated by flow/views.tcl from constraints/texel_eta.sdc, without set_driving_cell"
puts $stream [join $kept "\n"]
close $stream

unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(TEXEL_ETA_MODE) func
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The kit has one extraction rule set, so every corner's SPEF holds the
# same values
set spef [file join $views_dir texel_eta_$corner.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
read_spef $spef

# ------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------

write_timing_model -library_name texel_eta_$corner -cell_name texel_eta [file join $views_dir texel_eta_$corner.lib]
puts "views: corner $corner written"
