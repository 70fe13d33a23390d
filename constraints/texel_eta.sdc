# ------------------------------------------------------------------
# texel_eta.sdc
# Texel-ETA constraints for func and shift modes
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# merged is the flow's own view: func periods with scan_en free, so that
# capture and shift paths are placed and repaired together.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(TEXEL_ETA_MODE)]} {
    set mode $::env(TEXEL_ETA_MODE)
} else {
    set mode func
}
if {$mode ni {func shift merged}} {
    error "texel_eta.sdc: unknown mode $mode"
}

# A query that matches nothing stops the run
proc matching {kind args} {
    set found {}
    foreach pattern $args {
        set objects [get_$kind -quiet $pattern]
        if {![llength $objects]} {
            error "texel_eta.sdc: $kind $pattern matches nothing"
        }
        lappend found {*}$objects
    }
    return $found
}

# Registers whose names match, split by the clock that reaches them.
# Every pattern must find a register of one clock or the other.
proc registers_by_clock {args} {
    set clock_of {}
    foreach clock {clk ring_clk} {
        foreach cell [all_registers -cells -clock $clock] {
            dict set clock_of [get_full_name $cell] $clock
        }
    }
    set found {clk {} ring_clk {}}
    foreach pattern $args {
        set matched 0
        foreach cell [get_cells -quiet $pattern] {
            set name [get_full_name $cell]
            if {[dict exists $clock_of $name]} {
                dict lappend found [dict get $clock_of $name] $cell
                incr matched
            }
        }
        if {!$matched} {
            error "texel_eta.sdc: no register matches $pattern"
        }
    }
    return $found
}

proc data_pins {cells} {
    if {![llength $cells]} {
        error "texel_eta.sdc: an exception has no endpoint"
    }
    set pins {}
    foreach cell $cells {
        lappend pins {*}[matching pins [get_full_name $cell]/D]
    }
    return $pins
}

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set clk_period  [expr {$mode eq "shift" ? 10000.0 : 941.0}]
set ring_period 10000.0

create_clock -name clk      -period $clk_period  [matching ports clk]
create_clock -name ring_clk -period $ring_period [matching ports ring_clk]

set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views are typical only, so they carry twice the derate
set macro_cells [matching lib_cells */fakeram_256x128 */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------

set scan_enable [matching ports scan_en]

# Functional mode holds scan_en low
if {$mode eq "func"} {
    set_case_analysis 0 $scan_enable
}

# Shift mode holds scan_en high
if {$mode eq "shift"} {
    set_case_analysis 1 $scan_enable
}

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set env_outputs [matching ports env_data[*] env_valid]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4  [all_outputs]
set_load 10 $env_outputs

# ------------------------------------------------------------------
# clk interface
# ------------------------------------------------------------------

set core_edge [at_mean_arrival clk]
set half_clk  [expr {0.5 * $clk_period}]

if {$mode eq "shift"} {
    set ref_budget $half_clk
    set fb_budget  $half_clk
    set env_budget $half_clk
} else {
    set ref_budget 423
    set fb_budget  470
    set env_budget 612
}

set ref_inputs [matching ports ref_i[*] ref_q[*] ref_valid]
set fb_inputs  [matching ports fb_i[*] fb_q[*] fb_valid]
set env_inputs [matching ports env_frame_sync]

set_input_delay  -max $ref_budget {*}$core_edge $ref_inputs
set_input_delay  -min 0           {*}$core_edge $ref_inputs
set_input_delay  -max $fb_budget  {*}$core_edge $fb_inputs
set_input_delay  -min 0           {*}$core_edge $fb_inputs
set_input_delay  -max $env_budget {*}$core_edge $env_inputs
set_input_delay  -min 0           {*}$core_edge $env_inputs
set_output_delay -max $env_budget {*}$core_edge $env_outputs
set_output_delay -min 0           {*}$core_edge $env_outputs

# ------------------------------------------------------------------
# ring_clk interface
# ------------------------------------------------------------------

set ring_edge [at_mean_arrival ring_clk]
set half_ring [expr {0.5 * $ring_period}]

set ring_inputs  [matching ports ring_in_valid ring_in_data[*] ring_node_id[*]]
set ring_outputs [matching ports ring_out_valid ring_out_data[*]]

set_input_delay  -max $half_ring {*}$ring_edge $ring_inputs
set_input_delay  -min 0          {*}$ring_edge $ring_inputs
set_output_delay -max $half_ring {*}$ring_edge $ring_outputs
set_output_delay -min 0          {*}$ring_edge $ring_outputs

# ------------------------------------------------------------------
# Scan interface
# ------------------------------------------------------------------

set core_scan_in  {}
set core_scan_out {}
foreach chain {0 1 2 3 4 5 6 7} {
    lappend core_scan_in  {*}[matching ports scan_in\[$chain\]]
    lappend core_scan_out {*}[matching ports scan_out\[$chain\]]
}
set ring_scan_in  [matching ports scan_in\[8\]]
set ring_scan_out [matching ports scan_out\[8\]]

set_input_delay  -max $half_clk  {*}$core_edge $core_scan_in
set_input_delay  -min 0          {*}$core_edge $core_scan_in
set_output_delay -max $half_clk  {*}$core_edge $core_scan_out
set_output_delay -min 0          {*}$core_edge $core_scan_out
set_input_delay  -max $half_ring {*}$ring_edge $ring_scan_in
set_input_delay  -min 0          {*}$ring_edge $ring_scan_in
set_output_delay -max $half_ring {*}$ring_edge $ring_scan_out
set_output_delay -min 0          {*}$ring_edge $ring_scan_out

if {$mode eq "merged"} {
    # scan_en is constant in both sign-off modes, so its own paths only
    # need a bound that keeps its buffer tree within one shift period.
    set_max_delay 10000 -ignore_clock_latency -from $scan_enable
    # The same static input has no hold requirement
    set_false_path -hold -from $scan_enable
} else {
    set_input_delay -max $half_clk {*}$core_edge $scan_enable
    set_input_delay -min 0         {*}$core_edge $scan_enable
}

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

set core_reset_stage [data_pins [dict get [registers_by_clock u_core_reset/stage*] clk]]
set ring_reset_stage [data_pins [dict get [registers_by_clock u_ring_reset/stage*] ring_clk]]

# rst_n is asynchronous and reaches only the first reset_sync stage. One
# clk period brings it there within the cycle before the second stage samples.
set_max_delay $clk_period -ignore_clock_latency -from [matching ports rst_n] -to $core_reset_stage
# The first reset_sync stage may go metastable, so it has no hold requirement
set_false_path -hold -from [matching ports rst_n] -to $core_reset_stage

# ring_rst_n is asynchronous and reaches only the first stage of its
# reset_sync, bounded by one ring_clk period for the same reason.
set_max_delay $ring_period -ignore_clock_latency -from [matching ports ring_rst_n] -to $ring_reset_stage
# The first reset_sync stage may go metastable, so it has no hold requirement
set_false_path -hold -from [matching ports ring_rst_n] -to $ring_reset_stage

# ------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------

# First stages of sync_2ff, in cdc_toggle and cdc_bundle, and the
# cdc_bundle registers that copy the held data
set synchronized [registers_by_clock */u_*sync/meta* */destination_data*]

# Split transactions copy the held request word into core_requests and the
# answer into ring_regs once the toggle through cdc_toggle has arrived
set request_copies [registers_by_clock u_core_requests/op* u_core_requests/select* \
    u_core_requests/ring_read_addr* u_core_requests/table_request_wdata*]
set answer_copies  [registers_by_clock u_ring_regs/response* u_ring_regs/request_done* \
    u_ring_regs/request_error* u_ring_regs/request_busy*]

set core_crossings [data_pins [concat [dict get $synchronized clk] [dict get $request_copies clk]]]
set ring_crossings [data_pins [concat [dict get $synchronized ring_clk] [dict get $answer_copies ring_clk]]]

# Data into clk is sampled at least two clk cycles after its qualifying toggle
# has crossed, so one destination period bounds the skew between the bits.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_crossings
# The synchronizer or the qualifying toggle covers metastability, so no hold
set_false_path -hold -from [get_clocks ring_clk] -to $core_crossings

# The same bound in the other direction, one ring_clk period
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk] -to $ring_crossings
# The synchronizer or the qualifying toggle covers metastability, so no hold
set_false_path -hold -from [get_clocks clk] -to $ring_crossings
