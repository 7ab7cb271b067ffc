include = "signoff/mcast_tile.limits.toml"
design = "designs/mcast_tile.json"

[files]
synth = "build/tile/synth/mcast_tile.v"
def = "build/tile/orfs/results/asap7/mcast_tile/base/7_eco.def"
gds = "build/tile/orfs/results/asap7/mcast_tile/base/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcast_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcast_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mcast_tile_capture.sdc"]

# Tile port budgets, from the mean clock arrival at the tile's registers. The top
# keeps the rest of each 909 ps cycle: the level-2 register and up to 330 um of
# wire ahead of pkt_*, the way to the root counters after pkt_free and
# credit_err, and its own hop plus 450 ps outside on the link ports.
[[timing.port]]
name = ["pkt_free*", "credit_err*"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["pkt_valid", "pkt_mask*"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["pkt_*"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["link_*", "scan_in*", "scan_out*"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another"
