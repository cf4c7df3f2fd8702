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

# ----------------------------------------------------------------------------
# Ports outside the specification's budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 2

# The tester's own timing while the chains shift, on the 10 ns scan_clk.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ----------------------------------------------------------------------------
# Scan, added by the layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops and are stitched into chains after placement; the RTL ties scan_out low"
