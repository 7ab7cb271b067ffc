kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_256x32 = 0.8

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist"]
period_ns = 0.909

[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "capture", "bist"]
period_ns = 1.818

[[timing.clock]]
name = ["tck"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["act_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["link_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.82]
output_ns = [0.0, 0.82]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_drain_overhead_cycles"
max = 10

# OUTLINE
# Eight tiles at 58% in one row with their channels, over the upright SRAM
# column and the tree and writer bands, and 1% allowance.
[[goal]]
figure = "die_area_um2"
max = 103000
