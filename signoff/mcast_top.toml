include = "signoff/mcast_top.limits.toml"
design = "designs/mcast_top.json"
patience = 4

[files]
synth = "build/top/synth/mcast_top.v"
def = "build/top/orfs/results/asap7/mcast_top/base/6_final.def"
gds = "build/top/orfs/results/asap7/mcast_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mcast_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcast_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mcast_top_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mcast_top_bist.sdc"]

# MACROS
[[macro]]
name = "mcast_tile"
lef = "build/tile/views/mcast_tile.lef"
gds = "build/tile/views/mcast_tile.gds"
lib = { slow = "build/tile/views/mcast_tile_slow.lib", typical = "build/tile/views/mcast_tile_typical.lib", fast = "build/tile/views/mcast_tile_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top chain enters its tile or changes clock branch"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside reset, asserted asynchronously and released through the two-stage synchronizer and its stretch"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture", "bist"]
reason = "the tester holds rst_n for the whole test, and test mode masks its term in the clock gates"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
reason = "TAP reset, asynchronous as IEEE 1149.1 requires; the clk domain sees it only through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_test.u_tap.bist_select*"]
reason = "BIST selection from the TAP, a level held for the whole run"

[[crossing]]
scheme = "static"
from = ["u_test.u_tap.scan_mode*"]
reason = "the scan mode bit is set through the TAP before a test and held for its whole length, and the test control register takes it only once the TAP has been seen in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_test.u_bist.*", "u_test.u_test_ctrl.*"]
reason = "BIST status read by the TAP, levels that hold until the next start"

# POWER
# Feed points on the M9 straps under each 16 um bump pad, written by
# flow/mcast_top/bumps.tcl from the die size.
[power]
mode = "func"
sources.VDD = [
    ["M9", 11.000, 5.560],
    ["M9", 11.000, 11.560],
    ["M9", 11.000, 17.560],
    ["M9", 11.000, 105.560],
    ["M9", 11.000, 111.560],
    ["M9", 11.000, 117.560],
    ["M9", 61.000, 55.560],
    ["M9", 61.000, 61.560],
    ["M9", 61.000, 67.560],
    ["M9", 111.000, 5.560],
    ["M9", 111.000, 11.560],
    ["M9", 111.000, 17.560],
    ["M9", 111.000, 105.560],
    ["M9", 111.000, 111.560],
    ["M9", 111.000, 117.560],
    ["M9", 161.000, 55.560],
    ["M9", 161.000, 61.560],
    ["M9", 161.000, 67.560],
    ["M9", 211.000, 5.560],
    ["M9", 211.000, 11.560],
    ["M9", 211.000, 17.560],
    ["M9", 211.000, 105.560],
    ["M9", 211.000, 111.560],
    ["M9", 211.000, 117.560],
    ["M9", 261.000, 55.560],
    ["M9", 261.000, 61.560],
    ["M9", 261.000, 67.560],
    ["M9", 311.000, 5.560],
    ["M9", 311.000, 11.560],
    ["M9", 311.000, 17.560],
    ["M9", 311.000, 105.560],
    ["M9", 311.000, 111.560],
    ["M9", 311.000, 117.560],
    ["M9", 361.000, 55.560],
    ["M9", 361.000, 61.560],
    ["M9", 361.000, 67.560],
    ["M9", 411.000, 5.560],
    ["M9", 411.000, 11.560],
    ["M9", 411.000, 17.560],
    ["M9", 411.000, 105.560],
    ["M9", 411.000, 111.560],
    ["M9", 411.000, 117.560],
    ["M9", 461.000, 55.560],
    ["M9", 461.000, 61.560],
    ["M9", 461.000, 67.560],
    ["M9", 511.000, 5.560],
    ["M9", 511.000, 11.560],
    ["M9", 511.000, 17.560],
    ["M9", 511.000, 105.560],
    ["M9", 511.000, 111.560],
    ["M9", 511.000, 117.560],
    ["M9", 561.000, 55.560],
    ["M9", 561.000, 61.560],
    ["M9", 561.000, 67.560],
    ["M9", 611.000, 5.560],
    ["M9", 611.000, 11.560],
    ["M9", 611.000, 17.560],
    ["M9", 611.000, 105.560],
    ["M9", 611.000, 111.560],
    ["M9", 611.000, 117.560]
]
sources.VSS = [
    ["M9", 4.600, 55.560],
    ["M9", 4.600, 61.560],
    ["M9", 4.600, 67.560],
    ["M9", 54.600, 5.560],
    ["M9", 54.600, 11.560],
    ["M9", 54.600, 17.560],
    ["M9", 54.600, 105.560],
    ["M9", 54.600, 111.560],
    ["M9", 54.600, 117.560],
    ["M9", 104.600, 55.560],
    ["M9", 104.600, 61.560],
    ["M9", 104.600, 67.560],
    ["M9", 154.600, 5.560],
    ["M9", 154.600, 11.560],
    ["M9", 154.600, 17.560],
    ["M9", 154.600, 105.560],
    ["M9", 154.600, 111.560],
    ["M9", 154.600, 117.560],
    ["M9", 204.600, 55.560],
    ["M9", 204.600, 61.560],
    ["M9", 204.600, 67.560],
    ["M9", 254.600, 5.560],
    ["M9", 254.600, 11.560],
    ["M9", 254.600, 17.560],
    ["M9", 254.600, 105.560],
    ["M9", 254.600, 111.560],
    ["M9", 254.600, 117.560],
    ["M9", 304.600, 55.560],
    ["M9", 304.600, 61.560],
    ["M9", 304.600, 67.560],
    ["M9", 354.600, 5.560],
    ["M9", 354.600, 11.560],
    ["M9", 354.600, 17.560],
    ["M9", 354.600, 105.560],
    ["M9", 354.600, 111.560],
    ["M9", 354.600, 117.560],
    ["M9", 404.600, 55.560],
    ["M9", 404.600, 61.560],
    ["M9", 404.600, 67.560],
    ["M9", 454.600, 5.560],
    ["M9", 454.600, 11.560],
    ["M9", 454.600, 17.560],
    ["M9", 454.600, 105.560],
    ["M9", 454.600, 111.560],
    ["M9", 454.600, 117.560],
    ["M9", 504.600, 55.560],
    ["M9", 504.600, 61.560],
    ["M9", 504.600, 67.560],
    ["M9", 554.600, 5.560],
    ["M9", 554.600, 11.560],
    ["M9", 554.600, 17.560],
    ["M9", 554.600, 105.560],
    ["M9", 554.600, 111.560],
    ["M9", 554.600, 117.560],
    ["M9", 604.600, 55.560],
    ["M9", 604.600, 61.560],
    ["M9", 604.600, 67.560]
]
