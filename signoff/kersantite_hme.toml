# ============================================================================
# kersantite_hme.toml
# Sign-off configuration of the Kersantite-HME block
# ============================================================================

include = "signoff/kersantite_hme.limits.toml"
design  = "design.json"

# ============================================================================
# Implementation results
# ============================================================================

[files]
synth = "build/flow/synth/kersantite_hme.v"
def   = "build/flow/results/asap7/kersantite_hme/base/6_final.def"
gds   = "build/flow/results/asap7/kersantite_hme/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/kersantite_hme.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kersantite_hme.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]
