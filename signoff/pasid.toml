# ============================================================================
# pasid.toml: sign-off configuration of the pasid block
# ============================================================================

include = "signoff/pasid.limits.toml"
design  = "design.json"

[files]
synth = "build/pasid/synth/pasid.v"
def   = "build/pasid/final/pasid.def"
gds   = "build/pasid/final/pasid.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pasid_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pasid_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros, with the project's own models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]
