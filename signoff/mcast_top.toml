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
lib = { slow = "build/tile/views/mcast_tile_SS.lib", typical = "build/tile/views/mcast_tile_TT.lib", fast = "build/tile/views/mcast_tile_FF.lib" }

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
    ["M9", 8.840, 6.075],
    ["M9", 8.840, 12.075],
    ["M9", 8.840, 18.075],
    ["M9", 8.840, 106.075],
    ["M9", 8.840, 112.075],
    ["M9", 8.840, 118.075],
    ["M9", 58.840, 56.075],
    ["M9", 58.840, 62.075],
    ["M9", 58.840, 68.075],
    ["M9", 58.840, 156.075],
    ["M9", 58.840, 162.075],
    ["M9", 58.840, 168.075],
    ["M9", 108.840, 6.075],
    ["M9", 108.840, 12.075],
    ["M9", 108.840, 18.075],
    ["M9", 108.840, 106.075],
    ["M9", 108.840, 112.075],
    ["M9", 108.840, 118.075],
    ["M9", 158.840, 56.075],
    ["M9", 158.840, 62.075],
    ["M9", 158.840, 68.075],
    ["M9", 158.840, 156.075],
    ["M9", 158.840, 162.075],
    ["M9", 158.840, 168.075],
    ["M9", 208.840, 6.075],
    ["M9", 208.840, 12.075],
    ["M9", 208.840, 18.075],
    ["M9", 208.840, 106.075],
    ["M9", 208.840, 112.075],
    ["M9", 208.840, 118.075],
    ["M9", 258.840, 56.075],
    ["M9", 258.840, 62.075],
    ["M9", 258.840, 68.075],
    ["M9", 258.840, 156.075],
    ["M9", 258.840, 162.075],
    ["M9", 258.840, 168.075],
    ["M9", 308.840, 6.075],
    ["M9", 308.840, 12.075],
    ["M9", 308.840, 18.075],
    ["M9", 308.840, 106.075],
    ["M9", 308.840, 112.075],
    ["M9", 308.840, 118.075],
    ["M9", 358.840, 56.075],
    ["M9", 358.840, 62.075],
    ["M9", 358.840, 68.075],
    ["M9", 358.840, 156.075],
    ["M9", 358.840, 162.075],
    ["M9", 358.840, 168.075],
    ["M9", 408.840, 6.075],
    ["M9", 408.840, 12.075],
    ["M9", 408.840, 18.075],
    ["M9", 408.840, 106.075],
    ["M9", 408.840, 112.075],
    ["M9", 408.840, 118.075],
    ["M9", 458.840, 56.075],
    ["M9", 458.840, 62.075],
    ["M9", 458.840, 68.075],
    ["M9", 458.840, 156.075],
    ["M9", 458.840, 162.075],
    ["M9", 458.840, 168.075],
    ["M9", 508.840, 6.075],
    ["M9", 508.840, 12.075],
    ["M9", 508.840, 18.075],
    ["M9", 508.840, 106.075],
    ["M9", 508.840, 112.075],
    ["M9", 508.840, 118.075],
    ["M9", 558.840, 56.075],
    ["M9", 558.840, 62.075],
    ["M9", 558.840, 68.075],
    ["M9", 558.840, 156.075],
    ["M9", 558.840, 162.075],
    ["M9", 558.840, 168.075],
    ["M9", 608.840, 6.075],
    ["M9", 608.840, 12.075],
    ["M9", 608.840, 18.075],
    ["M9", 608.840, 106.075],
    ["M9", 608.840, 112.075],
    ["M9", 608.840, 118.075]
]
sources.VSS = [
    ["M9", 2.440, 56.075],
    ["M9", 2.440, 62.075],
    ["M9", 2.440, 68.075],
    ["M9", 2.440, 156.075],
    ["M9", 2.440, 162.075],
    ["M9", 2.440, 168.075],
    ["M9", 52.440, 6.075],
    ["M9", 52.440, 12.075],
    ["M9", 52.440, 18.075],
    ["M9", 52.440, 106.075],
    ["M9", 52.440, 112.075],
    ["M9", 52.440, 118.075],
    ["M9", 102.440, 56.075],
    ["M9", 102.440, 62.075],
    ["M9", 102.440, 68.075],
    ["M9", 102.440, 156.075],
    ["M9", 102.440, 162.075],
    ["M9", 102.440, 168.075],
    ["M9", 152.440, 6.075],
    ["M9", 152.440, 12.075],
    ["M9", 152.440, 18.075],
    ["M9", 152.440, 106.075],
    ["M9", 152.440, 112.075],
    ["M9", 152.440, 118.075],
    ["M9", 202.440, 56.075],
    ["M9", 202.440, 62.075],
    ["M9", 202.440, 68.075],
    ["M9", 202.440, 156.075],
    ["M9", 202.440, 162.075],
    ["M9", 202.440, 168.075],
    ["M9", 252.440, 6.075],
    ["M9", 252.440, 12.075],
    ["M9", 252.440, 18.075],
    ["M9", 252.440, 106.075],
    ["M9", 252.440, 112.075],
    ["M9", 252.440, 118.075],
    ["M9", 302.440, 56.075],
    ["M9", 302.440, 62.075],
    ["M9", 302.440, 68.075],
    ["M9", 302.440, 156.075],
    ["M9", 302.440, 162.075],
    ["M9", 302.440, 168.075],
    ["M9", 352.440, 6.075],
    ["M9", 352.440, 12.075],
    ["M9", 352.440, 18.075],
    ["M9", 352.440, 106.075],
    ["M9", 352.440, 112.075],
    ["M9", 352.440, 118.075],
    ["M9", 402.440, 56.075],
    ["M9", 402.440, 62.075],
    ["M9", 402.440, 68.075],
    ["M9", 402.440, 156.075],
    ["M9", 402.440, 162.075],
    ["M9", 402.440, 168.075],
    ["M9", 452.440, 6.075],
    ["M9", 452.440, 12.075],
    ["M9", 452.440, 18.075],
    ["M9", 452.440, 106.075],
    ["M9", 452.440, 112.075],
    ["M9", 452.440, 118.075],
    ["M9", 502.440, 56.075],
    ["M9", 502.440, 62.075],
    ["M9", 502.440, 68.075],
    ["M9", 502.440, 156.075],
    ["M9", 502.440, 162.075],
    ["M9", 502.440, 168.075],
    ["M9", 552.440, 6.075],
    ["M9", 552.440, 12.075],
    ["M9", 552.440, 18.075],
    ["M9", 552.440, 106.075],
    ["M9", 552.440, 112.075],
    ["M9", 552.440, 118.075],
    ["M9", 602.440, 56.075],
    ["M9", 602.440, 62.075],
    ["M9", 602.440, 68.075],
    ["M9", 602.440, 156.075],
    ["M9", 602.440, 162.075],
    ["M9", 602.440, 168.075]
]
