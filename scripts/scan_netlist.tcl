# ------------------------------------------------------------------
# scan_netlist.tcl
# Gate netlist and expected chain lengths
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow route_common.tcl]

set_thread_count [expr {[info exists ::env(SCAN_THREADS)] ? $::env(SCAN_THREADS) : 2}]

set odb_file [file normalize $::env(SCAN_ODB)]
set out_dir  [file normalize $::env(SCAN_OUT)]
if {![file isfile $odb_file]} {
    error "no database $odb_file"
}
file mkdir $out_dir

set build_dir [file dirname $odb_file]
load_route_stage [file rootname [file tail $odb_file]]

# ------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------

# The clock of each flop is taken from timing, not from the SI nets, so
# that the lengths do not depend on the stitching under test.
set clock_of {}
foreach clock {clk ring_clk} {
    foreach cell [all_registers -cells -clock $clock] {
        set name [get_full_name $cell]
        if {[dict exists $clock_of $name]} {
            error "$name is clocked by both clk and ring_clk"
        }
        dict set clock_of $name $clock
    }
}

set counts {clk 0 ring_clk 0}
set scan_flops 0
set unscanned {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[string match SDFH* $master]} {
        incr scan_flops
        set name [get_full_name $inst]
        if {![dict exists $clock_of $name]} {
            error "scan flop $name is reached by neither clk nor ring_clk"
        }
        dict incr counts [dict get $clock_of $name]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        lappend unscanned "[get_full_name $inst] ($master)"
    }
}
if {[llength $unscanned]} {
    foreach item [lrange $unscanned 0 19] { puts "ERROR: flop without scan $item" }
    error "[llength $unscanned] flops are not scan flops"
}
if {$scan_flops == 0} {
    error "the database holds no scan flops"
}
puts [format "scan flops: %d on clk, %d on ring_clk" [dict get $counts clk] [dict get $counts ring_clk]]

# ------------------------------------------------------------------
# Expected chains
# ------------------------------------------------------------------

# Each clock's flops are dealt into its chains in slices, chain k of n
# taking floor((k+1)N/n) - floor(kN/n) of them.
set stream [open [file join $out_dir chains.txt] w]
set chain 0
foreach {clock chain_count} [list clk $clk_chains ring_clk $ring_chains] {
    set total [dict get $counts $clock]
    for {set slice 0} {$slice < $chain_count} {incr slice} {
        set length [expr {($slice + 1) * $total / $chain_count - $slice * $total / $chain_count}]
        if {[[block] findBTerm "scan_in\[$chain\]"] eq "NULL" || [[block] findBTerm "scan_out\[$chain\]"] eq "NULL"} {
            error "chain $chain has no scan_in or scan_out port"
        }
        puts $stream [format "%-3d %-9s %d" $chain $clock $length]
        puts [format "chain %d: %d flops expected on %s" $chain $length $clock]
        incr chain
    }
}
close $stream
if {[[block] findBTerm "scan_in\[$chain\]"] ne "NULL"} {
    error "port scan_in\[$chain\] belongs to no chain of the stitching rule"
}

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

# A net that carries a port's name but not the port is written under
# that name, which in Verilog joins it to the port.
foreach bterm [[block] getBTerms] {
    set net [[block] findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [plain_name [$iterm getInst]] }
        }
        puts "WARNING: net [$bterm getName] is off its port, so the netlist shorts its driver ($drivers) onto the port"
    }
}

write_verilog [file join $out_dir texel_eta.v]
puts "netlist: [file join $out_dir texel_eta.v]"
