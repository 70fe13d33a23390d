# ------------------------------------------------------------------
# texel_eta_shift.sdc
# Texel-ETA constraints in shift mode
# ------------------------------------------------------------------

# The clocks, ports and exceptions are shared with the flow's view
set ::env(TEXEL_ETA_MODE) shift
source constraints/texel_eta.sdc
