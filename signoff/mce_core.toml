include = "signoff/mce_core.limits.toml"
design = "designs/mce_core.json"

[files]
synth = "build/mce_core/synth.v"
def = "build/mce_core/final.def"
gds = "build/mce_core/final.gds"

# the bench's twelve runs are all taken, so the runs for the planned modify path stand here
[[extra_bench]]
top = "mce_core_tb"
files = ["tb/mce_core_tb.sv"]
plusargs = ["+test=move", "+test=move_full", "+test=move_edges"]

# the limits judge the first run that prints a figure; these hold every run to the same bound
[[goal]]
figure = "bench_max_core_cycles_per_modify"
max = 8.0

[[goal]]
figure = "bench_max_core_cycles_per_modify_one_book"
max = 8.0

[[goal]]
figure = "bench_max_core_cycles_per_order_same_side"
max = 8.0

# a search made ahead that is dropped whenever its tree is busy; the timed regress runs fail on it
[[fault]]
patch = "tests/faults/search_ahead_taken.patch"
fails = "bench"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# the command's reserved bits 39:0 are ignored (Interface, "Order commands"); the cluster
# ties them to zero at every core
[[allow]]
what = "unread_input"
names = ["ord_data[0]", "ord_data[1]", "ord_data[2]", "ord_data[3]", "ord_data[4]", "ord_data[5]", "ord_data[6]", "ord_data[7]", "ord_data[8]", "ord_data[9]", "ord_data[10]", "ord_data[11]", "ord_data[12]", "ord_data[13]", "ord_data[14]", "ord_data[15]", "ord_data[16]", "ord_data[17]", "ord_data[18]", "ord_data[19]", "ord_data[20]", "ord_data[21]", "ord_data[22]", "ord_data[23]", "ord_data[24]", "ord_data[25]", "ord_data[26]", "ord_data[27]", "ord_data[28]", "ord_data[29]", "ord_data[30]", "ord_data[31]", "ord_data[32]", "ord_data[33]", "ord_data[34]", "ord_data[35]", "ord_data[36]", "ord_data[37]", "ord_data[38]", "ord_data[39]"]
reason = "reserved command bits, ignored by the core and tied to zero by the cluster"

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

# the core's port budgets, derived in Port budgets from the spine stations and moved after flat timing;
# scan and reset keep the first budgets, the station links take the top's repeaters into account
[[timing.port]]
name = "*"
input_ns = [0.04, 0.2]
output_ns = [-0.035, 0.15]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ord_*"
input_ns = [0.02, 0.53]
output_ns = [-0.06, 0.48]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "rpt_*"
input_ns = [0.02, 0.53]
output_ns = [-0.06, 0.48]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "upd_*"
input_ns = [0.02, 0.53]
output_ns = [-0.06, 0.48]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "cfg_*"
input_ns = [0.02, 0.53]
output_ns = [-0.06, 0.48]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
