# ------------------------------------------------------------------
# texel_eta.toml
# Sign-off configuration of the texel_eta block
# ------------------------------------------------------------------

include = "signoff/texel_eta.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/texel_eta/synth.v"
odb   = "build/texel_eta/final.odb"
gds   = "build/texel_eta/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/texel_eta_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/texel_eta_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"
