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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are 32-bit words at byte addresses, and no register has a writable bit above bit 15"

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
scheme = "other"
from = ["trst_n"]
reason = "TAP reset, which clears the TAP's flops asynchronously as IEEE 1149.1 requires and is released with TMS high; the clk domain sees it only through the two-stage synchronizer u_test.u_sync_trst"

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
    ["M9", 8.040, 6.090],
    ["M9", 8.040, 9.690],
    ["M9", 8.040, 13.290],
    ["M9", 8.040, 16.890],
    ["M9", 8.040, 20.490],
    ["M9", 8.040, 106.090],
    ["M9", 8.040, 109.690],
    ["M9", 8.040, 113.290],
    ["M9", 8.040, 116.890],
    ["M9", 8.040, 120.490],
    ["M9", 58.040, 56.090],
    ["M9", 58.040, 59.690],
    ["M9", 58.040, 63.290],
    ["M9", 58.040, 66.890],
    ["M9", 58.040, 70.490],
    ["M9", 58.040, 156.090],
    ["M9", 58.040, 159.690],
    ["M9", 58.040, 163.290],
    ["M9", 58.040, 166.890],
    ["M9", 58.040, 170.490],
    ["M9", 108.040, 6.090],
    ["M9", 108.040, 9.690],
    ["M9", 108.040, 13.290],
    ["M9", 108.040, 16.890],
    ["M9", 108.040, 20.490],
    ["M9", 108.040, 106.090],
    ["M9", 108.040, 109.690],
    ["M9", 108.040, 113.290],
    ["M9", 108.040, 116.890],
    ["M9", 108.040, 120.490],
    ["M9", 158.040, 56.090],
    ["M9", 158.040, 59.690],
    ["M9", 158.040, 63.290],
    ["M9", 158.040, 66.890],
    ["M9", 158.040, 70.490],
    ["M9", 158.040, 156.090],
    ["M9", 158.040, 159.690],
    ["M9", 158.040, 163.290],
    ["M9", 158.040, 166.890],
    ["M9", 158.040, 170.490],
    ["M9", 208.040, 6.090],
    ["M9", 208.040, 9.690],
    ["M9", 208.040, 13.290],
    ["M9", 208.040, 16.890],
    ["M9", 208.040, 20.490],
    ["M9", 208.040, 106.090],
    ["M9", 208.040, 109.690],
    ["M9", 208.040, 113.290],
    ["M9", 208.040, 116.890],
    ["M9", 208.040, 120.490],
    ["M9", 258.040, 56.090],
    ["M9", 258.040, 59.690],
    ["M9", 258.040, 63.290],
    ["M9", 258.040, 66.890],
    ["M9", 258.040, 70.490],
    ["M9", 258.040, 156.090],
    ["M9", 258.040, 159.690],
    ["M9", 258.040, 163.290],
    ["M9", 258.040, 166.890],
    ["M9", 258.040, 170.490],
    ["M9", 308.040, 6.090],
    ["M9", 308.040, 9.690],
    ["M9", 308.040, 13.290],
    ["M9", 308.040, 16.890],
    ["M9", 308.040, 20.490],
    ["M9", 308.040, 106.090],
    ["M9", 308.040, 109.690],
    ["M9", 308.040, 113.290],
    ["M9", 308.040, 116.890],
    ["M9", 308.040, 120.490],
    ["M9", 358.040, 56.090],
    ["M9", 358.040, 59.690],
    ["M9", 358.040, 63.290],
    ["M9", 358.040, 66.890],
    ["M9", 358.040, 70.490],
    ["M9", 358.040, 156.090],
    ["M9", 358.040, 159.690],
    ["M9", 358.040, 163.290],
    ["M9", 358.040, 166.890],
    ["M9", 358.040, 170.490],
    ["M9", 408.040, 6.090],
    ["M9", 408.040, 9.690],
    ["M9", 408.040, 13.290],
    ["M9", 408.040, 16.890],
    ["M9", 408.040, 20.490],
    ["M9", 408.040, 106.090],
    ["M9", 408.040, 109.690],
    ["M9", 408.040, 113.290],
    ["M9", 408.040, 116.890],
    ["M9", 408.040, 120.490],
    ["M9", 458.040, 56.090],
    ["M9", 458.040, 59.690],
    ["M9", 458.040, 63.290],
    ["M9", 458.040, 66.890],
    ["M9", 458.040, 70.490],
    ["M9", 458.040, 156.090],
    ["M9", 458.040, 159.690],
    ["M9", 458.040, 163.290],
    ["M9", 458.040, 166.890],
    ["M9", 458.040, 170.490],
    ["M9", 508.040, 6.090],
    ["M9", 508.040, 9.690],
    ["M9", 508.040, 13.290],
    ["M9", 508.040, 16.890],
    ["M9", 508.040, 20.490],
    ["M9", 508.040, 106.090],
    ["M9", 508.040, 109.690],
    ["M9", 508.040, 113.290],
    ["M9", 508.040, 116.890],
    ["M9", 508.040, 120.490],
    ["M9", 558.040, 56.090],
    ["M9", 558.040, 59.690],
    ["M9", 558.040, 63.290],
    ["M9", 558.040, 66.890],
    ["M9", 558.040, 70.490],
    ["M9", 558.040, 156.090],
    ["M9", 558.040, 159.690],
    ["M9", 558.040, 163.290],
    ["M9", 558.040, 166.890],
    ["M9", 558.040, 170.490],
    ["M9", 608.040, 6.090],
    ["M9", 608.040, 9.690],
    ["M9", 608.040, 13.290],
    ["M9", 608.040, 16.890],
    ["M9", 608.040, 20.490],
    ["M9", 608.040, 106.090],
    ["M9", 608.040, 109.690],
    ["M9", 608.040, 113.290],
    ["M9", 608.040, 116.890],
    ["M9", 608.040, 120.490]
]
sources.VSS = [
    ["M9", 3.240, 56.090],
    ["M9", 3.240, 59.690],
    ["M9", 3.240, 63.290],
    ["M9", 3.240, 66.890],
    ["M9", 3.240, 70.490],
    ["M9", 3.240, 156.090],
    ["M9", 3.240, 159.690],
    ["M9", 3.240, 163.290],
    ["M9", 3.240, 166.890],
    ["M9", 3.240, 170.490],
    ["M9", 53.240, 6.090],
    ["M9", 53.240, 9.690],
    ["M9", 53.240, 13.290],
    ["M9", 53.240, 16.890],
    ["M9", 53.240, 20.490],
    ["M9", 53.240, 106.090],
    ["M9", 53.240, 109.690],
    ["M9", 53.240, 113.290],
    ["M9", 53.240, 116.890],
    ["M9", 53.240, 120.490],
    ["M9", 103.240, 56.090],
    ["M9", 103.240, 59.690],
    ["M9", 103.240, 63.290],
    ["M9", 103.240, 66.890],
    ["M9", 103.240, 70.490],
    ["M9", 103.240, 156.090],
    ["M9", 103.240, 159.690],
    ["M9", 103.240, 163.290],
    ["M9", 103.240, 166.890],
    ["M9", 103.240, 170.490],
    ["M9", 153.240, 6.090],
    ["M9", 153.240, 9.690],
    ["M9", 153.240, 13.290],
    ["M9", 153.240, 16.890],
    ["M9", 153.240, 20.490],
    ["M9", 153.240, 106.090],
    ["M9", 153.240, 109.690],
    ["M9", 153.240, 113.290],
    ["M9", 153.240, 116.890],
    ["M9", 153.240, 120.490],
    ["M9", 203.240, 56.090],
    ["M9", 203.240, 59.690],
    ["M9", 203.240, 63.290],
    ["M9", 203.240, 66.890],
    ["M9", 203.240, 70.490],
    ["M9", 203.240, 156.090],
    ["M9", 203.240, 159.690],
    ["M9", 203.240, 163.290],
    ["M9", 203.240, 166.890],
    ["M9", 203.240, 170.490],
    ["M9", 253.240, 6.090],
    ["M9", 253.240, 9.690],
    ["M9", 253.240, 13.290],
    ["M9", 253.240, 16.890],
    ["M9", 253.240, 20.490],
    ["M9", 253.240, 106.090],
    ["M9", 253.240, 109.690],
    ["M9", 253.240, 113.290],
    ["M9", 253.240, 116.890],
    ["M9", 253.240, 120.490],
    ["M9", 303.240, 56.090],
    ["M9", 303.240, 59.690],
    ["M9", 303.240, 63.290],
    ["M9", 303.240, 66.890],
    ["M9", 303.240, 70.490],
    ["M9", 303.240, 156.090],
    ["M9", 303.240, 159.690],
    ["M9", 303.240, 163.290],
    ["M9", 303.240, 166.890],
    ["M9", 303.240, 170.490],
    ["M9", 353.240, 6.090],
    ["M9", 353.240, 9.690],
    ["M9", 353.240, 13.290],
    ["M9", 353.240, 16.890],
    ["M9", 353.240, 20.490],
    ["M9", 353.240, 106.090],
    ["M9", 353.240, 109.690],
    ["M9", 353.240, 113.290],
    ["M9", 353.240, 116.890],
    ["M9", 353.240, 120.490],
    ["M9", 403.240, 56.090],
    ["M9", 403.240, 59.690],
    ["M9", 403.240, 63.290],
    ["M9", 403.240, 66.890],
    ["M9", 403.240, 70.490],
    ["M9", 403.240, 156.090],
    ["M9", 403.240, 159.690],
    ["M9", 403.240, 163.290],
    ["M9", 403.240, 166.890],
    ["M9", 403.240, 170.490],
    ["M9", 453.240, 6.090],
    ["M9", 453.240, 9.690],
    ["M9", 453.240, 13.290],
    ["M9", 453.240, 16.890],
    ["M9", 453.240, 20.490],
    ["M9", 453.240, 106.090],
    ["M9", 453.240, 109.690],
    ["M9", 453.240, 113.290],
    ["M9", 453.240, 116.890],
    ["M9", 453.240, 120.490],
    ["M9", 503.240, 56.090],
    ["M9", 503.240, 59.690],
    ["M9", 503.240, 63.290],
    ["M9", 503.240, 66.890],
    ["M9", 503.240, 70.490],
    ["M9", 503.240, 156.090],
    ["M9", 503.240, 159.690],
    ["M9", 503.240, 163.290],
    ["M9", 503.240, 166.890],
    ["M9", 503.240, 170.490],
    ["M9", 553.240, 6.090],
    ["M9", 553.240, 9.690],
    ["M9", 553.240, 13.290],
    ["M9", 553.240, 16.890],
    ["M9", 553.240, 20.490],
    ["M9", 553.240, 106.090],
    ["M9", 553.240, 109.690],
    ["M9", 553.240, 113.290],
    ["M9", 553.240, 116.890],
    ["M9", 553.240, 120.490],
    ["M9", 603.240, 56.090],
    ["M9", 603.240, 59.690],
    ["M9", 603.240, 63.290],
    ["M9", 603.240, 66.890],
    ["M9", 603.240, 70.490],
    ["M9", 603.240, 156.090],
    ["M9", 603.240, 159.690],
    ["M9", 603.240, 163.290],
    ["M9", 603.240, 166.890],
    ["M9", 603.240, 170.490]
]
