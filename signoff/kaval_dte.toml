# ==============================================================================
# kaval_dte.toml
# Sign-off configuration of the flat block
# ==============================================================================

include  = "signoff/kaval_dte.limits.toml"
design   = "design.json"
patience = 4

related_clocks = [["clk_core", "clk_atb"]]

[files]
synth = "build/kaval_dte/synth/kaval_dte.v"
def   = "build/kaval_dte/final/kaval_dte.def"
gds   = "build/kaval_dte/final/kaval_dte.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kaval_dte.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kaval_dte.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
