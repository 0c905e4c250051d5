kind = "block"
kit = "asap7"
cells = 68000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "bench_core_cycles_per_order"
max = 8.0

[[goal]]
figure = "bench_core_cycles_per_modify"
max = 8.0

[[goal]]
figure = "bench_core_cycles_per_modify_one_book"
max = 8.0

[[goal]]
figure = "bench_core_cycles_per_order_same_side"
max = 8.0

[[goal]]
figure = "die_area_um2"
max = 37100
