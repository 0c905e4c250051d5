include = "signoff/mce_cluster.limits.toml"
design = "designs/mce_cluster.json"
patience = 3

[files]
synth = "build/mce_cluster/synth.v"
def = "build/mce_cluster/2_place.def"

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
