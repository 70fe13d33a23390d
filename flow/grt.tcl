# ------------------------------------------------------------------
# grt.tcl
# Global routing and repair on routed parasitics
# ------------------------------------------------------------------

source [file join [file dirname [info script]] route_common.tcl]

load_route_stage cts
release_fence

set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Layer capacitance fitted to extraction (flow/route_settings.tcl)
set platform_rc [open $platform_dir/setRC.tcl]
set platform_rc_text [read $platform_rc]
close $platform_rc
foreach {layer capacitance} $route_layer_capacitance {
    if {![regexp "set_layer_rc -layer $layer -resistance (\\S+)" $platform_rc_text -> resistance]} {
        error "no resistance for $layer in $platform_dir/setRC.tcl"
    }
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock  $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------
# Dead drivers
# ------------------------------------------------------------------

# The RTL ties scan_out low through a tie cell and a buffer. Stitching
# moved the ports onto the chains, which left those buffers driving nets
# with no load, where the netlist would show them fighting the chain
# outputs. Only buffers fed by a tie cell are taken, so that the tree's
# dummy loads stay.
proc unloaded {net} {
    return [expr {$net eq "NULL" || (![llength [$net getBTerms]] && [llength [$net getITerms]] <= 1)}]
}

set dead 0
foreach tie [[block] getInsts] {
    if {![string match TIE* [[$tie getMaster] getName]]} continue
    set tie_net ""
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { set tie_net [$iterm getNet] }
    }
    if {$tie_net eq "" || $tie_net eq "NULL"} continue
    foreach load [$tie_net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {![unloaded $output]} continue
        puts "dead driver: [plain_name $inst] ([[$inst getMaster] getName]) on [plain_name $tie]"
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr dead
    }
    if {![llength [$tie_net getITerms]] || [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}
puts "dead drivers: $dead removed"

# ------------------------------------------------------------------
# Clock trunk rule
# ------------------------------------------------------------------

# Nets between clock buffers get double spacing on M4 to M7, and keep
# the default width. The kit's rules forbid widths of an even multiple
# of the minimum on M4 to M7 (M4.W.3 to M7.W.3), and a doubled M5 left
# jogs that M5 may not have (run4: 112 M4.W.3, 7 M5.W.3, 2 M5.AUX.3).
# Leaf nets to the flops keep the default rule, so that pin access stays
# easy.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunks 0
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![regexp {^(clk|ring_clk)$|^clknet_} [$net getName]]} continue
    set sinks 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr sinks
        if {[regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} { incr buffers }
    }
    if {$sinks && $sinks == $buffers} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "clock trunk: $trunks nets on the double rule"

# ------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------

set stage_start [clock seconds]
proc step_done {name} {
    puts [format "grt: %s done after %d s" $name [expr {[clock seconds] - $::stage_start}]]
}

pin_access
# Timing-driven global routing recomputes slack inside every maze pass,
# which took over 15 minutes here against 2 without it, and the design
# routes with no overflow and half its tracks free. Timing is repaired
# on the routed parasitics below instead.
global_route -congestion_report_file [file join $build_dir grt_congestion.rpt] -congestion_iterations 100 \
    -critical_nets_percentage 0 -verbose
estimate_parasitics -global_routing
step_done "global routing"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_tns
report_wns

# ------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------

repair_design -slew_margin $route_design_margin -cap_margin $route_design_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $build_dir grt_congestion_design.rpt]
estimate_parasitics -global_routing
step_done "design repair"

repair_timing -setup -setup_margin $route_setup_margin
step_done "setup repair"
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_delay_cells
step_done "hold repair"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $build_dir grt_congestion_timing.rpt]
estimate_parasitics -global_routing

# Legalization and rerouting after timing repair left 121 pins over the
# slew limit on the stage's own estimate (run6), which nothing repaired
# before detailed routing
repair_design -slew_margin $route_design_margin -cap_margin $route_design_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $build_dir grt_congestion_final.rpt]
estimate_parasitics -global_routing
step_done "closing design repair"

# Nets that repair_design leaves over the limit get a buffer next to their
# driver for all their loads. In run7, 26 load pins on three register-file
# nets stayed over the limit through three more rounds of repair_design,
# which found none of them (a NAND2x1 placed 30 um from its seven loads,
# 445 ps at SS).
proc violating_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set nets {}
    foreach line [split $text \n] {
        if {![string match "*(VIOLATED)" [string trim $line]]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { dict set nets [get_full_name $net] $net }
    }
    return $nets
}

set driver_buffers 0
dict for {name net} [violating_nets] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads  [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $driver] != 1 || ![llength $loads]} continue
    set db_driver [sta::sta_to_db_pin $driver]
    if {$db_driver eq "NULL"} continue
    set box [$db_driver getBBox]
    insert_buffer -buffer_cell $route_driver_buffer -load_pins $loads \
        -location [list [microns [$box xMin]] [microns [$box yMin]]] \
        -buffer_name [format "driver_buffer_%d" $driver_buffers] -net_name [format "driver_buffer_%d_net" $driver_buffers]
    puts "driver buffer on $name ([llength $loads] loads)"
    incr driver_buffers
}
if {$driver_buffers} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file [file join $build_dir grt_congestion_final.rpt]
    estimate_parasitics -global_routing
}
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
step_done "$driver_buffers driver buffers, $misses slew and capacitance misses left"

# Hold after the closing repairs. The closing design repair splits nets
# and legalization moves cells after hold repair: in run10 one scan link
# (u_lane_regfile/gen_entry[5].value[19] QN to gen_lane[1].u_lane/
# operand_a[4] SI, between two leaves 28 ps apart) read at least +12.0 ps
# at FF when hold repair ended, +0.6 ps here, and +3.5 ps routed, the
# block's worst hold. Endpoints under the margin get a second hold repair
# on these final global-route parasitics.
proc worst_hold_both {} {
    return [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
}
set hold_closing [worst_hold_both]
if {$hold_closing < $route_hold_margin} {
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
    set_dont_use $hold_delay_cells
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file [file join $build_dir grt_congestion_final.rpt]
    estimate_parasitics -global_routing
}
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
step_done [format "closing hold repair: worst hold %.1f ps before, %.1f ps after, %d slew and capacitance misses" \
               $hold_closing [worst_hold_both] $misses]
check_placement -verbose
report_check_types -max_slew -max_capacitance -violators

# ------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------

require_supplies
require_constrained
require_legal_macros

foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end
    report_checks -path_delay max -corner $corner -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}
report_clock_skew
report_design_area
write_metrics grt
write_guides [file join $build_dir grt.guide]

save_stage grt
