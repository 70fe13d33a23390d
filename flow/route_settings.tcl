# ------------------------------------------------------------------
# route_settings.tcl
# Texel-ETA settings for clock tree, routing and finishing
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# Repair after the tree may swap cells on failing paths to SLVT. The
# share stays under slvt_share_max, which the reports check.
set vt_list             {LVT SLVT}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

set cts_root_buffer     BUFx16f_ASAP7_75t_L
set cts_buffers         {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Leaf clusters of 16 sinks within 30 um gave 61.6 ps of clock-pin slew
# at TT once routed (limit 60), so the leaves are smaller
set cts_cluster_size    12
set cts_cluster_diameter 25
set cts_wire_layer      M5
set macro_clock_pin     clk
set cts_balance_buffer  BUFx2_ASAP7_75t_L

# A macro's own clock buffer and the wire to it from a tree net took 30 to
# 43 ps at FF on run8's placement, with the macro's 25 fF clock pin
set cts_macro_buffer    BUFx6f_ASAP7_75t_L
set macro_buffer_delay  30.0

# ------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------

set cts_setup_margin    10
set cts_hold_margin     12
set hold_buffer_percent 10

# The platform bars every *xp* cell, the HB delay cells among them, so
# hold repair strung BUFx2 cells of about 13 ps at FF (6,004 in run8).
# Hold repair alone may take the LVT delay cells.
set hold_delay_cells    {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set route_adjustments   {M2 0.45 M3 0.35 M4 0.25 M5 0.25 M6 0.15 M7 0.15}

# Capacitance per um of M4 to M7 in the global-route estimate, fitted to
# the extraction of run6's routed register-file region (platform values
# 0.189, 0.172, 0.176 and 0.147 fF/um read 1.09 to 1.38 times low; record
# in runs/parasitic_correlation.rst). Resistance stays the platform's, and
# M2 and M3, whose global-route length reads long, keep their values.
set route_layer_capacitance {M4 0.2067 M5 0.2004 M6 0.2212 M7 0.2027}

# Repair at global route keeps these margins (slew and capacitance in
# percent, setup in ps)
set route_design_margin 30
set route_driver_buffer BUFx4_ASAP7_75t_L
set route_setup_margin  25
# Routed hold at FF came out up to 9 ps below its global-route figure in
# run7 (TABLE_A write data, at least +7.7 ps at global route and -1.0 ps
# routed), so global route keeps the tree stage's 12 ps; at 12 ps run7's
# estimate held 380 endpoints to repair, 13 of them macro pins
set route_hold_margin   12
set drt_end_iteration   64
set antenna_iterations  5

# ------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------

# Decap cells placed after routing can break spacing to the wires, so
# the gaps get plain fillers only, in every Vt that the rows hold (the
# placer fills next to an SLVT cell only with an SLVT filler)
set filler_cells        {}
foreach vt $vt_list {
    lappend filler_cells FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
