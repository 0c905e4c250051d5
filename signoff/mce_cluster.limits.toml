kind = "block"
kit = "asap7"
cells = 62000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "ord_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "rpt*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "book_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_cluster_orders_per_cycle"
min = 1.0

[[goal]]
figure = "bench_cluster_reports_per_cycle"
min = 2.0

[[goal]]
figure = "die_area_um2"
max = 364480
