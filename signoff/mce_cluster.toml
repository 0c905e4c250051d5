include = "signoff/mce_cluster.limits.toml"
design = "designs/mce_cluster.json"
patience = 3

[files]
synth = "build/mce_cluster/synth.v"
def = "build/mce_cluster/final.def"
gds = "build/mce_cluster/final.gds"

[[macro]]
name = "mce_core"
lef = "build/mce_core/abstract/mce_core.lef"
gds = "build/mce_core/final.gds"
lib = { slow = "build/mce_core/abstract/mce_core_slow.lib", typical = "build/mce_core/abstract/mce_core_typical.lib", fast = "build/mce_core/abstract/mce_core_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/mce_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_cluster_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are inserted after synthesis; the RTL has the scan ports with outputs tied low"

# scan ports in the functional mode keep the gateway's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.34]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# the clock and reset pins, with the gateway's and publisher's drivers
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# shift mode runs every clock at 10 ns; the functional budgets still hold
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.34]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
