tb/models/fakeram_256x64.v
tb/models/fakeram_256x128.v
rtl/mce_sram_256x64.sv
rtl/mce_sram_256x128.sv
rtl/mce_price_tree.sv
tests/unit/tree/mce_price_tree_tb.sv
