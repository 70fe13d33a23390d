# ------------------------------------------------------------------
# texel_eta_func.sdc
# Texel-ETA constraints in func mode
# ------------------------------------------------------------------

# The clocks, ports and exceptions are shared with the flow's view
set ::env(TEXEL_ETA_MODE) func
source constraints/texel_eta.sdc
