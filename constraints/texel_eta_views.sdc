# ------------------------------------------------------------------
# texel_eta_views.sdc
# Clocks for writing the block's timing views
# ------------------------------------------------------------------

# The views carry arcs from the clock and data ports only. Port budgets,
# drivers and loads belong to the top level, and a driving cell here
# would be counted into every arc of the model.

create_clock -name clk      -period 941.0   [get_ports clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# Functional view: the scan enable is held low
set_case_analysis 0 [get_ports scan_en]
