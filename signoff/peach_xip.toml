# ----------------------------------------------------------------------------
# peach_xip.toml : sign-off configuration of the flat block
# ----------------------------------------------------------------------------
include = "signoff/peach_xip.limits.toml"
design  = "design.json"

[files]
synth = "build/peach_xip/1_synth.v"
def   = "build/peach_xip/3_place.def"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the scan_out gates are added by the layout flow after the floorplan"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
