include = "signoff/mce_core.limits.toml"
design = "designs/mce_core.json"

[files]
synth = "build/mce_core/synth.v"
def = "build/mce_core/final.def"
gds = "build/mce_core/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/mce_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_core_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL has the scan ports with outputs tied low"

# the core's port budgets, derived in Core port budgets from the spine stations
[[timing.port]]
name = "*"
input_ns = [0.01, 0.2]
output_ns = [-0.035, 0.15]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
