include = "signoff/mcast_top.limits.toml"
design = "designs/mcast_top.json"
patience = 4

[files]
synth = "build/top/synth/mcast_top.v"
def = "build/top/orfs/results/asap7/mcast_top/base/7_eco.def"
gds = "build/top/orfs/results/asap7/mcast_top/base/7_eco.gds"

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
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; each tile's scan inputs are then fed by the top's chain segment through a lockup latch, and with scan_en at 0 the tile does not read them"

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
# flow/mcast_top/bumps.tcl from the die size (make top-sources).
[power]
mode = "func"
sources.VDD = [
    ["M9", 7.040, 6.090],
    ["M9", 7.040, 9.690],
    ["M9", 7.040, 13.290],
    ["M9", 7.040, 16.890],
    ["M9", 7.040, 20.490],
    ["M9", 7.040, 106.090],
    ["M9", 7.040, 109.690],
    ["M9", 7.040, 113.290],
    ["M9", 7.040, 116.890],
    ["M9", 7.040, 120.490],
    ["M9", 50.790, 56.090],
    ["M9", 50.790, 59.690],
    ["M9", 50.790, 63.290],
    ["M9", 50.790, 66.890],
    ["M9", 50.790, 70.490],
    ["M9", 57.040, 56.090],
    ["M9", 57.040, 59.690],
    ["M9", 57.040, 63.290],
    ["M9", 57.040, 66.890],
    ["M9", 57.040, 70.490],
    ["M9", 50.790, 156.090],
    ["M9", 50.790, 159.690],
    ["M9", 50.790, 163.290],
    ["M9", 50.790, 166.890],
    ["M9", 50.790, 170.490],
    ["M9", 57.040, 156.090],
    ["M9", 57.040, 159.690],
    ["M9", 57.040, 163.290],
    ["M9", 57.040, 166.890],
    ["M9", 57.040, 170.490],
    ["M9", 100.790, 6.090],
    ["M9", 100.790, 9.690],
    ["M9", 100.790, 13.290],
    ["M9", 100.790, 16.890],
    ["M9", 100.790, 20.490],
    ["M9", 107.040, 6.090],
    ["M9", 107.040, 9.690],
    ["M9", 107.040, 13.290],
    ["M9", 107.040, 16.890],
    ["M9", 107.040, 20.490],
    ["M9", 100.790, 106.090],
    ["M9", 100.790, 109.690],
    ["M9", 100.790, 113.290],
    ["M9", 100.790, 116.890],
    ["M9", 100.790, 120.490],
    ["M9", 107.040, 106.090],
    ["M9", 107.040, 109.690],
    ["M9", 107.040, 113.290],
    ["M9", 107.040, 116.890],
    ["M9", 107.040, 120.490],
    ["M9", 150.790, 56.090],
    ["M9", 150.790, 59.690],
    ["M9", 150.790, 63.290],
    ["M9", 150.790, 66.890],
    ["M9", 150.790, 70.490],
    ["M9", 157.040, 56.090],
    ["M9", 157.040, 59.690],
    ["M9", 157.040, 63.290],
    ["M9", 157.040, 66.890],
    ["M9", 157.040, 70.490],
    ["M9", 150.790, 156.090],
    ["M9", 150.790, 159.690],
    ["M9", 150.790, 163.290],
    ["M9", 150.790, 166.890],
    ["M9", 150.790, 170.490],
    ["M9", 157.040, 156.090],
    ["M9", 157.040, 159.690],
    ["M9", 157.040, 163.290],
    ["M9", 157.040, 166.890],
    ["M9", 157.040, 170.490],
    ["M9", 200.790, 6.090],
    ["M9", 200.790, 9.690],
    ["M9", 200.790, 13.290],
    ["M9", 200.790, 16.890],
    ["M9", 200.790, 20.490],
    ["M9", 207.040, 6.090],
    ["M9", 207.040, 9.690],
    ["M9", 207.040, 13.290],
    ["M9", 207.040, 16.890],
    ["M9", 207.040, 20.490],
    ["M9", 200.790, 106.090],
    ["M9", 200.790, 109.690],
    ["M9", 200.790, 113.290],
    ["M9", 200.790, 116.890],
    ["M9", 200.790, 120.490],
    ["M9", 207.040, 106.090],
    ["M9", 207.040, 109.690],
    ["M9", 207.040, 113.290],
    ["M9", 207.040, 116.890],
    ["M9", 207.040, 120.490],
    ["M9", 250.790, 56.090],
    ["M9", 250.790, 59.690],
    ["M9", 250.790, 63.290],
    ["M9", 250.790, 66.890],
    ["M9", 250.790, 70.490],
    ["M9", 257.040, 56.090],
    ["M9", 257.040, 59.690],
    ["M9", 257.040, 63.290],
    ["M9", 257.040, 66.890],
    ["M9", 257.040, 70.490],
    ["M9", 250.790, 156.090],
    ["M9", 250.790, 159.690],
    ["M9", 250.790, 163.290],
    ["M9", 250.790, 166.890],
    ["M9", 250.790, 170.490],
    ["M9", 257.040, 156.090],
    ["M9", 257.040, 159.690],
    ["M9", 257.040, 163.290],
    ["M9", 257.040, 166.890],
    ["M9", 257.040, 170.490],
    ["M9", 300.790, 6.090],
    ["M9", 300.790, 9.690],
    ["M9", 300.790, 13.290],
    ["M9", 300.790, 16.890],
    ["M9", 300.790, 20.490],
    ["M9", 307.040, 6.090],
    ["M9", 307.040, 9.690],
    ["M9", 307.040, 13.290],
    ["M9", 307.040, 16.890],
    ["M9", 307.040, 20.490],
    ["M9", 300.790, 106.090],
    ["M9", 300.790, 109.690],
    ["M9", 300.790, 113.290],
    ["M9", 300.790, 116.890],
    ["M9", 300.790, 120.490],
    ["M9", 307.040, 106.090],
    ["M9", 307.040, 109.690],
    ["M9", 307.040, 113.290],
    ["M9", 307.040, 116.890],
    ["M9", 307.040, 120.490],
    ["M9", 350.790, 56.090],
    ["M9", 350.790, 59.690],
    ["M9", 350.790, 63.290],
    ["M9", 350.790, 66.890],
    ["M9", 350.790, 70.490],
    ["M9", 357.040, 56.090],
    ["M9", 357.040, 59.690],
    ["M9", 357.040, 63.290],
    ["M9", 357.040, 66.890],
    ["M9", 357.040, 70.490],
    ["M9", 350.790, 156.090],
    ["M9", 350.790, 159.690],
    ["M9", 350.790, 163.290],
    ["M9", 350.790, 166.890],
    ["M9", 350.790, 170.490],
    ["M9", 357.040, 156.090],
    ["M9", 357.040, 159.690],
    ["M9", 357.040, 163.290],
    ["M9", 357.040, 166.890],
    ["M9", 357.040, 170.490],
    ["M9", 400.790, 6.090],
    ["M9", 400.790, 9.690],
    ["M9", 400.790, 13.290],
    ["M9", 400.790, 16.890],
    ["M9", 400.790, 20.490],
    ["M9", 407.040, 6.090],
    ["M9", 407.040, 9.690],
    ["M9", 407.040, 13.290],
    ["M9", 407.040, 16.890],
    ["M9", 407.040, 20.490],
    ["M9", 400.790, 106.090],
    ["M9", 400.790, 109.690],
    ["M9", 400.790, 113.290],
    ["M9", 400.790, 116.890],
    ["M9", 400.790, 120.490],
    ["M9", 407.040, 106.090],
    ["M9", 407.040, 109.690],
    ["M9", 407.040, 113.290],
    ["M9", 407.040, 116.890],
    ["M9", 407.040, 120.490],
    ["M9", 450.790, 56.090],
    ["M9", 450.790, 59.690],
    ["M9", 450.790, 63.290],
    ["M9", 450.790, 66.890],
    ["M9", 450.790, 70.490],
    ["M9", 457.040, 56.090],
    ["M9", 457.040, 59.690],
    ["M9", 457.040, 63.290],
    ["M9", 457.040, 66.890],
    ["M9", 457.040, 70.490],
    ["M9", 450.790, 156.090],
    ["M9", 450.790, 159.690],
    ["M9", 450.790, 163.290],
    ["M9", 450.790, 166.890],
    ["M9", 450.790, 170.490],
    ["M9", 457.040, 156.090],
    ["M9", 457.040, 159.690],
    ["M9", 457.040, 163.290],
    ["M9", 457.040, 166.890],
    ["M9", 457.040, 170.490],
    ["M9", 500.790, 6.090],
    ["M9", 500.790, 9.690],
    ["M9", 500.790, 13.290],
    ["M9", 500.790, 16.890],
    ["M9", 500.790, 20.490],
    ["M9", 507.040, 6.090],
    ["M9", 507.040, 9.690],
    ["M9", 507.040, 13.290],
    ["M9", 507.040, 16.890],
    ["M9", 507.040, 20.490],
    ["M9", 500.790, 106.090],
    ["M9", 500.790, 109.690],
    ["M9", 500.790, 113.290],
    ["M9", 500.790, 116.890],
    ["M9", 500.790, 120.490],
    ["M9", 507.040, 106.090],
    ["M9", 507.040, 109.690],
    ["M9", 507.040, 113.290],
    ["M9", 507.040, 116.890],
    ["M9", 507.040, 120.490],
    ["M9", 550.790, 56.090],
    ["M9", 550.790, 59.690],
    ["M9", 550.790, 63.290],
    ["M9", 550.790, 66.890],
    ["M9", 550.790, 70.490],
    ["M9", 557.040, 56.090],
    ["M9", 557.040, 59.690],
    ["M9", 557.040, 63.290],
    ["M9", 557.040, 66.890],
    ["M9", 557.040, 70.490],
    ["M9", 550.790, 156.090],
    ["M9", 550.790, 159.690],
    ["M9", 550.790, 163.290],
    ["M9", 550.790, 166.890],
    ["M9", 550.790, 170.490],
    ["M9", 557.040, 156.090],
    ["M9", 557.040, 159.690],
    ["M9", 557.040, 163.290],
    ["M9", 557.040, 166.890],
    ["M9", 557.040, 170.490],
    ["M9", 600.790, 6.090],
    ["M9", 600.790, 9.690],
    ["M9", 600.790, 13.290],
    ["M9", 600.790, 16.890],
    ["M9", 600.790, 20.490],
    ["M9", 607.040, 6.090],
    ["M9", 607.040, 9.690],
    ["M9", 607.040, 13.290],
    ["M9", 607.040, 16.890],
    ["M9", 607.040, 20.490],
    ["M9", 600.790, 106.090],
    ["M9", 600.790, 109.690],
    ["M9", 600.790, 113.290],
    ["M9", 600.790, 116.890],
    ["M9", 600.790, 120.490],
    ["M9", 607.040, 106.090],
    ["M9", 607.040, 109.690],
    ["M9", 607.040, 113.290],
    ["M9", 607.040, 116.890],
    ["M9", 607.040, 120.490]
]
sources.VSS = [
    ["M9", 4.240, 56.090],
    ["M9", 4.240, 59.690],
    ["M9", 4.240, 63.290],
    ["M9", 4.240, 66.890],
    ["M9", 4.240, 70.490],
    ["M9", 10.490, 56.090],
    ["M9", 10.490, 59.690],
    ["M9", 10.490, 63.290],
    ["M9", 10.490, 66.890],
    ["M9", 10.490, 70.490],
    ["M9", 4.240, 156.090],
    ["M9", 4.240, 159.690],
    ["M9", 4.240, 163.290],
    ["M9", 4.240, 166.890],
    ["M9", 4.240, 170.490],
    ["M9", 10.490, 156.090],
    ["M9", 10.490, 159.690],
    ["M9", 10.490, 163.290],
    ["M9", 10.490, 166.890],
    ["M9", 10.490, 170.490],
    ["M9", 54.240, 6.090],
    ["M9", 54.240, 9.690],
    ["M9", 54.240, 13.290],
    ["M9", 54.240, 16.890],
    ["M9", 54.240, 20.490],
    ["M9", 60.490, 6.090],
    ["M9", 60.490, 9.690],
    ["M9", 60.490, 13.290],
    ["M9", 60.490, 16.890],
    ["M9", 60.490, 20.490],
    ["M9", 54.240, 106.090],
    ["M9", 54.240, 109.690],
    ["M9", 54.240, 113.290],
    ["M9", 54.240, 116.890],
    ["M9", 54.240, 120.490],
    ["M9", 60.490, 106.090],
    ["M9", 60.490, 109.690],
    ["M9", 60.490, 113.290],
    ["M9", 60.490, 116.890],
    ["M9", 60.490, 120.490],
    ["M9", 104.240, 56.090],
    ["M9", 104.240, 59.690],
    ["M9", 104.240, 63.290],
    ["M9", 104.240, 66.890],
    ["M9", 104.240, 70.490],
    ["M9", 110.490, 56.090],
    ["M9", 110.490, 59.690],
    ["M9", 110.490, 63.290],
    ["M9", 110.490, 66.890],
    ["M9", 110.490, 70.490],
    ["M9", 104.240, 156.090],
    ["M9", 104.240, 159.690],
    ["M9", 104.240, 163.290],
    ["M9", 104.240, 166.890],
    ["M9", 104.240, 170.490],
    ["M9", 110.490, 156.090],
    ["M9", 110.490, 159.690],
    ["M9", 110.490, 163.290],
    ["M9", 110.490, 166.890],
    ["M9", 110.490, 170.490],
    ["M9", 154.240, 6.090],
    ["M9", 154.240, 9.690],
    ["M9", 154.240, 13.290],
    ["M9", 154.240, 16.890],
    ["M9", 154.240, 20.490],
    ["M9", 160.490, 6.090],
    ["M9", 160.490, 9.690],
    ["M9", 160.490, 13.290],
    ["M9", 160.490, 16.890],
    ["M9", 160.490, 20.490],
    ["M9", 154.240, 106.090],
    ["M9", 154.240, 109.690],
    ["M9", 154.240, 113.290],
    ["M9", 154.240, 116.890],
    ["M9", 154.240, 120.490],
    ["M9", 160.490, 106.090],
    ["M9", 160.490, 109.690],
    ["M9", 160.490, 113.290],
    ["M9", 160.490, 116.890],
    ["M9", 160.490, 120.490],
    ["M9", 204.240, 56.090],
    ["M9", 204.240, 59.690],
    ["M9", 204.240, 63.290],
    ["M9", 204.240, 66.890],
    ["M9", 204.240, 70.490],
    ["M9", 210.490, 56.090],
    ["M9", 210.490, 59.690],
    ["M9", 210.490, 63.290],
    ["M9", 210.490, 66.890],
    ["M9", 210.490, 70.490],
    ["M9", 204.240, 156.090],
    ["M9", 204.240, 159.690],
    ["M9", 204.240, 163.290],
    ["M9", 204.240, 166.890],
    ["M9", 204.240, 170.490],
    ["M9", 210.490, 156.090],
    ["M9", 210.490, 159.690],
    ["M9", 210.490, 163.290],
    ["M9", 210.490, 166.890],
    ["M9", 210.490, 170.490],
    ["M9", 254.240, 6.090],
    ["M9", 254.240, 9.690],
    ["M9", 254.240, 13.290],
    ["M9", 254.240, 16.890],
    ["M9", 254.240, 20.490],
    ["M9", 260.490, 6.090],
    ["M9", 260.490, 9.690],
    ["M9", 260.490, 13.290],
    ["M9", 260.490, 16.890],
    ["M9", 260.490, 20.490],
    ["M9", 254.240, 106.090],
    ["M9", 254.240, 109.690],
    ["M9", 254.240, 113.290],
    ["M9", 254.240, 116.890],
    ["M9", 254.240, 120.490],
    ["M9", 260.490, 106.090],
    ["M9", 260.490, 109.690],
    ["M9", 260.490, 113.290],
    ["M9", 260.490, 116.890],
    ["M9", 260.490, 120.490],
    ["M9", 304.240, 56.090],
    ["M9", 304.240, 59.690],
    ["M9", 304.240, 63.290],
    ["M9", 304.240, 66.890],
    ["M9", 304.240, 70.490],
    ["M9", 310.490, 56.090],
    ["M9", 310.490, 59.690],
    ["M9", 310.490, 63.290],
    ["M9", 310.490, 66.890],
    ["M9", 310.490, 70.490],
    ["M9", 304.240, 156.090],
    ["M9", 304.240, 159.690],
    ["M9", 304.240, 163.290],
    ["M9", 304.240, 166.890],
    ["M9", 304.240, 170.490],
    ["M9", 310.490, 156.090],
    ["M9", 310.490, 159.690],
    ["M9", 310.490, 163.290],
    ["M9", 310.490, 166.890],
    ["M9", 310.490, 170.490],
    ["M9", 354.240, 6.090],
    ["M9", 354.240, 9.690],
    ["M9", 354.240, 13.290],
    ["M9", 354.240, 16.890],
    ["M9", 354.240, 20.490],
    ["M9", 360.490, 6.090],
    ["M9", 360.490, 9.690],
    ["M9", 360.490, 13.290],
    ["M9", 360.490, 16.890],
    ["M9", 360.490, 20.490],
    ["M9", 354.240, 106.090],
    ["M9", 354.240, 109.690],
    ["M9", 354.240, 113.290],
    ["M9", 354.240, 116.890],
    ["M9", 354.240, 120.490],
    ["M9", 360.490, 106.090],
    ["M9", 360.490, 109.690],
    ["M9", 360.490, 113.290],
    ["M9", 360.490, 116.890],
    ["M9", 360.490, 120.490],
    ["M9", 404.240, 56.090],
    ["M9", 404.240, 59.690],
    ["M9", 404.240, 63.290],
    ["M9", 404.240, 66.890],
    ["M9", 404.240, 70.490],
    ["M9", 410.490, 56.090],
    ["M9", 410.490, 59.690],
    ["M9", 410.490, 63.290],
    ["M9", 410.490, 66.890],
    ["M9", 410.490, 70.490],
    ["M9", 404.240, 156.090],
    ["M9", 404.240, 159.690],
    ["M9", 404.240, 163.290],
    ["M9", 404.240, 166.890],
    ["M9", 404.240, 170.490],
    ["M9", 410.490, 156.090],
    ["M9", 410.490, 159.690],
    ["M9", 410.490, 163.290],
    ["M9", 410.490, 166.890],
    ["M9", 410.490, 170.490],
    ["M9", 454.240, 6.090],
    ["M9", 454.240, 9.690],
    ["M9", 454.240, 13.290],
    ["M9", 454.240, 16.890],
    ["M9", 454.240, 20.490],
    ["M9", 460.490, 6.090],
    ["M9", 460.490, 9.690],
    ["M9", 460.490, 13.290],
    ["M9", 460.490, 16.890],
    ["M9", 460.490, 20.490],
    ["M9", 454.240, 106.090],
    ["M9", 454.240, 109.690],
    ["M9", 454.240, 113.290],
    ["M9", 454.240, 116.890],
    ["M9", 454.240, 120.490],
    ["M9", 460.490, 106.090],
    ["M9", 460.490, 109.690],
    ["M9", 460.490, 113.290],
    ["M9", 460.490, 116.890],
    ["M9", 460.490, 120.490],
    ["M9", 504.240, 56.090],
    ["M9", 504.240, 59.690],
    ["M9", 504.240, 63.290],
    ["M9", 504.240, 66.890],
    ["M9", 504.240, 70.490],
    ["M9", 510.490, 56.090],
    ["M9", 510.490, 59.690],
    ["M9", 510.490, 63.290],
    ["M9", 510.490, 66.890],
    ["M9", 510.490, 70.490],
    ["M9", 504.240, 156.090],
    ["M9", 504.240, 159.690],
    ["M9", 504.240, 163.290],
    ["M9", 504.240, 166.890],
    ["M9", 504.240, 170.490],
    ["M9", 510.490, 156.090],
    ["M9", 510.490, 159.690],
    ["M9", 510.490, 163.290],
    ["M9", 510.490, 166.890],
    ["M9", 510.490, 170.490],
    ["M9", 554.240, 6.090],
    ["M9", 554.240, 9.690],
    ["M9", 554.240, 13.290],
    ["M9", 554.240, 16.890],
    ["M9", 554.240, 20.490],
    ["M9", 560.490, 6.090],
    ["M9", 560.490, 9.690],
    ["M9", 560.490, 13.290],
    ["M9", 560.490, 16.890],
    ["M9", 560.490, 20.490],
    ["M9", 554.240, 106.090],
    ["M9", 554.240, 109.690],
    ["M9", 554.240, 113.290],
    ["M9", 554.240, 116.890],
    ["M9", 554.240, 120.490],
    ["M9", 560.490, 106.090],
    ["M9", 560.490, 109.690],
    ["M9", 560.490, 113.290],
    ["M9", 560.490, 116.890],
    ["M9", 560.490, 120.490],
    ["M9", 604.240, 56.090],
    ["M9", 604.240, 59.690],
    ["M9", 604.240, 63.290],
    ["M9", 604.240, 66.890],
    ["M9", 604.240, 70.490],
    ["M9", 604.240, 156.090],
    ["M9", 604.240, 159.690],
    ["M9", 604.240, 163.290],
    ["M9", 604.240, 166.890],
    ["M9", 604.240, 170.490]
]
