kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 0.909

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# OUTLINE
# A square tile at 58% utilization of the routed cells (2,466 um2 in the
# first whole run at FIFO_DEPTH 12) with its pin margins, and 1% allowance.
[[goal]]
figure = "die_area_um2"
max = 4600
