include = ["signoff/mce_cluster.limits.toml", "signoff/mce_cluster.power.toml"]
design = "designs/mce_cluster.json"
patience = 3

[files]
synth = "build/mce_cluster/synth.v"
def = "build/mce_cluster/final.def"
gds = "build/mce_cluster/final.gds"

# the bench allows twelve runs, all taken by the released cases; the runs for
# the survivors of the release 1.0 and 1.1 mutant draws, for updates across
# a main reset and for one core's modify stream against the time of a read stand here
[[extra_bench]]
top = "mce_cluster_tb"
files = ["tb/mce_cluster_tb.sv"]
plusargs = ["+test=posted", "+test=modify_chains", "+test=reset_updates", "+test=timed"]

# a search made ahead that is dropped whenever its tree is busy; run timed fails on it, and the
# bench check runs only the design's own runs
[[fault]]
patch = "tests/faults/search_ahead_taken.patch"
command = "make cluster-timed"
says = "control read of 802"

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

[[allow]]
what = "latch"
names = ["scan_lockup_in_*", "scan_lockup_out_*"]
reason = "lockup latches where a scan chain passes between the top's clock tree and a core's, inserted with the chains"

[[allow]]
what = "unread_input"
names = ["ord_data[0]", "ord_data[1]", "ord_data[2]", "ord_data[3]", "ord_data[4]", "ord_data[5]", "ord_data[6]", "ord_data[7]", "ord_data[8]", "ord_data[9]", "ord_data[10]", "ord_data[11]", "ord_data[12]", "ord_data[13]", "ord_data[14]", "ord_data[15]", "ord_data[16]", "ord_data[17]", "ord_data[18]", "ord_data[19]", "ord_data[20]", "ord_data[21]", "ord_data[22]", "ord_data[23]", "ord_data[24]", "ord_data[25]", "ord_data[26]", "ord_data[27]", "ord_data[28]", "ord_data[29]", "ord_data[30]", "ord_data[31]", "ord_data[32]", "ord_data[33]", "ord_data[34]", "ord_data[35]", "ord_data[36]", "ord_data[37]", "ord_data[38]", "ord_data[39]"]
reason = "reserved command bits, ignored on input and sent to the cores as zero"

# control port: the held request crosses into clk, the acknowledge back into mgmt_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_control.front_req", "u_control.done"]
reason = "request and acknowledge of the four-phase control handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.front_we", "u_control.front_addr", "u_control.front_wdata"]
reason = "the command held on mgmt_clk while the request is high, loaded on clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.response"]
reason = "read data held on clk from before done rises until the next access, loaded on mgmt_clk after the synchronized acknowledge"

# resets: each raw reset reaches only its own synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_main_sync.stage"]
reason = "asynchronous main reset, synchronized into clk"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["u_reset.u_mgmt_sync.stage"]
reason = "asynchronous management reset, synchronized into mgmt_clk"

[[mode]]
name = "func"
sdc = ["constraints/mce_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_cluster_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "mce_core/scan_in*" = 0 }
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
