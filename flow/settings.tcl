# ------------------------------------------------------------------
# settings.tcl
# Texel-ETA flow settings by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Design and libraries
# ------------------------------------------------------------------

set design_name        texel_eta
set thread_count       [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 12}]
set site_name          asap7sc7p5t
set vt_list            [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "LVT"}]
set slvt_share_max     0.32

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Outline frozen at RTL freeze (derivation in doc/integration.rst)
set die_width          249.48
set die_height         166.32
set core_margin        2.16
set die_area_min       41450
set die_area_max       41650
set die_aspect         1.5

# Starting utilization of the frozen netlist: standard cells and macros
set core_utilization   0.52
set macro_halo         5.0

# Gap between the pin edges of a macro pair, halos included
set north_channel      14.0
set table_channel      20.0
set envcap_channel      8.0

set region_modules     {lane_regfile mac_lane adapt_sequencer sample_fetch}
set region_density_max 0.60
set region_density     0.57

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Instance path pattern, master, edge and orientation, listed west to east.
# Each pair's pin edges face the channel between them, with clk, ce_in,
# we_in and addr_in at the end towards the core.
set north_macros {
    {*u_ref0/u_macro  fakeram_256x128 R180}
    {*u_ref1/u_macro  fakeram_256x128 MX}
    {*u_fb0/u_macro   fakeram_256x128 R180}
    {*u_fb1/u_macro   fakeram_256x128 MX}
}
set envcap_macro        {*u_envcap/u_macro fakeram_256x128 MX}
set south_macros {
    {*u_table_a/u_macro fakeram7_256x32 MY}
    {*u_table_b/u_macro fakeram7_256x32 R0}
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set pin_layer_horizontal M4
set pin_layer_vertical   M5
set west_pins           {ref_i[*] ref_q[*] ref_valid fb_i[*] fb_q[*] fb_valid}
set east_pins           {env_data[*] env_valid env_frame_sync}

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

# Name         layer width  spacing pitch  offset
set rail_width          0.018
set rail_pitch          0.54
set strap_m5            {M5   0.12   0.072   2.16   1.08}
set strap_m6            {M6   0.288  0.096   4.32   1.08}
set strap_m7            {M7   0.544  0.096  10.80   2.70}
# M8 and M9 carry no signal. At a 21.6 um pitch, a 20 um bump pad met one
# strap of its net, and with 8 VSS bumps against 15 VDD the VSS drop
# reached 3.02% by the west macros (run6). Halving the pitch put two
# straps under every pad and gave 1.28% VSS and 0.75% VDD on run6's
# final database with its grid rebuilt.
set strap_m8            {M8   1.60   0.40   10.80   5.40}
set strap_m9            {M9   1.60   0.40   10.80   5.40}
set supply_pin_layer    M9

# Via arrays above M6 need a wider cut pitch than pdngen chooses.
set cut_pitch_m6_m7     {0.078 0.078}
set cut_pitch_m8_m9     {0.114 0.114}

# The platform leaves M8 and M9 without resistance, which the grid
# analysis needs.
set resistance_m8       8.4e-3
set resistance_m9       8.9e-3

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

set tap_distance        25
set tap_master          TAPCELL_ASAP7_75t_L

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set clk_chains          8
set ring_chains         1
set scan_row_height     10.8

# First stages of sync_2ff and reset_sync, by register name
set first_stage_patterns {*/u_*sync/meta$* u_*_reset/stage$*}

# ------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------

set place_density       0.60
set global_placement_options {}
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*}
set tie_low             {TIELOx1_ASAP7_75t_L L}
set tie_high            {TIEHIx1_ASAP7_75t_L H}
set min_routing_layer   M2
set max_routing_layer   M7
set min_clock_layer     M4
set routing_adjustment  0.25
set setup_margin        0
set repair_timing_options {}
