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
    ["M9", 7.040, 4.875],
    ["M9", 7.040, 8.475],
    ["M9", 7.040, 12.075],
    ["M9", 7.040, 15.675],
    ["M9", 7.040, 19.275],
    ["M9", 7.040, 104.875],
    ["M9", 7.040, 108.475],
    ["M9", 7.040, 112.075],
    ["M9", 7.040, 115.675],
    ["M9", 7.040, 119.275],
    ["M9", 50.790, 54.875],
    ["M9", 50.790, 58.475],
    ["M9", 50.790, 62.075],
    ["M9", 50.790, 65.675],
    ["M9", 50.790, 69.275],
    ["M9", 57.040, 54.875],
    ["M9", 57.040, 58.475],
    ["M9", 57.040, 62.075],
    ["M9", 57.040, 65.675],
    ["M9", 57.040, 69.275],
    ["M9", 50.790, 154.875],
    ["M9", 50.790, 158.475],
    ["M9", 50.790, 162.075],
    ["M9", 50.790, 165.675],
    ["M9", 50.790, 169.275],
    ["M9", 57.040, 154.875],
    ["M9", 57.040, 158.475],
    ["M9", 57.040, 162.075],
    ["M9", 57.040, 165.675],
    ["M9", 57.040, 169.275],
    ["M9", 100.790, 4.875],
    ["M9", 100.790, 8.475],
    ["M9", 100.790, 12.075],
    ["M9", 100.790, 15.675],
    ["M9", 100.790, 19.275],
    ["M9", 107.040, 4.875],
    ["M9", 107.040, 8.475],
    ["M9", 107.040, 12.075],
    ["M9", 107.040, 15.675],
    ["M9", 107.040, 19.275],
    ["M9", 100.790, 104.875],
    ["M9", 100.790, 108.475],
    ["M9", 100.790, 112.075],
    ["M9", 100.790, 115.675],
    ["M9", 100.790, 119.275],
    ["M9", 107.040, 104.875],
    ["M9", 107.040, 108.475],
    ["M9", 107.040, 112.075],
    ["M9", 107.040, 115.675],
    ["M9", 107.040, 119.275],
    ["M9", 150.790, 54.875],
    ["M9", 150.790, 58.475],
    ["M9", 150.790, 62.075],
    ["M9", 150.790, 65.675],
    ["M9", 150.790, 69.275],
    ["M9", 157.040, 54.875],
    ["M9", 157.040, 58.475],
    ["M9", 157.040, 62.075],
    ["M9", 157.040, 65.675],
    ["M9", 157.040, 69.275],
    ["M9", 150.790, 154.875],
    ["M9", 150.790, 158.475],
    ["M9", 150.790, 162.075],
    ["M9", 150.790, 165.675],
    ["M9", 150.790, 169.275],
    ["M9", 157.040, 154.875],
    ["M9", 157.040, 158.475],
    ["M9", 157.040, 162.075],
    ["M9", 157.040, 165.675],
    ["M9", 157.040, 169.275],
    ["M9", 200.790, 4.875],
    ["M9", 200.790, 8.475],
    ["M9", 200.790, 12.075],
    ["M9", 200.790, 15.675],
    ["M9", 200.790, 19.275],
    ["M9", 207.040, 4.875],
    ["M9", 207.040, 8.475],
    ["M9", 207.040, 12.075],
    ["M9", 207.040, 15.675],
    ["M9", 207.040, 19.275],
    ["M9", 200.790, 104.875],
    ["M9", 200.790, 108.475],
    ["M9", 200.790, 112.075],
    ["M9", 200.790, 115.675],
    ["M9", 200.790, 119.275],
    ["M9", 207.040, 104.875],
    ["M9", 207.040, 108.475],
    ["M9", 207.040, 112.075],
    ["M9", 207.040, 115.675],
    ["M9", 207.040, 119.275],
    ["M9", 250.790, 54.875],
    ["M9", 250.790, 58.475],
    ["M9", 250.790, 62.075],
    ["M9", 250.790, 65.675],
    ["M9", 250.790, 69.275],
    ["M9", 257.040, 54.875],
    ["M9", 257.040, 58.475],
    ["M9", 257.040, 62.075],
    ["M9", 257.040, 65.675],
    ["M9", 257.040, 69.275],
    ["M9", 250.790, 154.875],
    ["M9", 250.790, 158.475],
    ["M9", 250.790, 162.075],
    ["M9", 250.790, 165.675],
    ["M9", 250.790, 169.275],
    ["M9", 257.040, 154.875],
    ["M9", 257.040, 158.475],
    ["M9", 257.040, 162.075],
    ["M9", 257.040, 165.675],
    ["M9", 257.040, 169.275],
    ["M9", 300.790, 4.875],
    ["M9", 300.790, 8.475],
    ["M9", 300.790, 12.075],
    ["M9", 300.790, 15.675],
    ["M9", 300.790, 19.275],
    ["M9", 307.040, 4.875],
    ["M9", 307.040, 8.475],
    ["M9", 307.040, 12.075],
    ["M9", 307.040, 15.675],
    ["M9", 307.040, 19.275],
    ["M9", 300.790, 104.875],
    ["M9", 300.790, 108.475],
    ["M9", 300.790, 112.075],
    ["M9", 300.790, 115.675],
    ["M9", 300.790, 119.275],
    ["M9", 307.040, 104.875],
    ["M9", 307.040, 108.475],
    ["M9", 307.040, 112.075],
    ["M9", 307.040, 115.675],
    ["M9", 307.040, 119.275],
    ["M9", 350.790, 54.875],
    ["M9", 350.790, 58.475],
    ["M9", 350.790, 62.075],
    ["M9", 350.790, 65.675],
    ["M9", 350.790, 69.275],
    ["M9", 357.040, 54.875],
    ["M9", 357.040, 58.475],
    ["M9", 357.040, 62.075],
    ["M9", 357.040, 65.675],
    ["M9", 357.040, 69.275],
    ["M9", 350.790, 154.875],
    ["M9", 350.790, 158.475],
    ["M9", 350.790, 162.075],
    ["M9", 350.790, 165.675],
    ["M9", 350.790, 169.275],
    ["M9", 357.040, 154.875],
    ["M9", 357.040, 158.475],
    ["M9", 357.040, 162.075],
    ["M9", 357.040, 165.675],
    ["M9", 357.040, 169.275],
    ["M9", 400.790, 4.875],
    ["M9", 400.790, 8.475],
    ["M9", 400.790, 12.075],
    ["M9", 400.790, 15.675],
    ["M9", 400.790, 19.275],
    ["M9", 407.040, 4.875],
    ["M9", 407.040, 8.475],
    ["M9", 407.040, 12.075],
    ["M9", 407.040, 15.675],
    ["M9", 407.040, 19.275],
    ["M9", 400.790, 104.875],
    ["M9", 400.790, 108.475],
    ["M9", 400.790, 112.075],
    ["M9", 400.790, 115.675],
    ["M9", 400.790, 119.275],
    ["M9", 407.040, 104.875],
    ["M9", 407.040, 108.475],
    ["M9", 407.040, 112.075],
    ["M9", 407.040, 115.675],
    ["M9", 407.040, 119.275],
    ["M9", 450.790, 54.875],
    ["M9", 450.790, 58.475],
    ["M9", 450.790, 62.075],
    ["M9", 450.790, 65.675],
    ["M9", 450.790, 69.275],
    ["M9", 457.040, 54.875],
    ["M9", 457.040, 58.475],
    ["M9", 457.040, 62.075],
    ["M9", 457.040, 65.675],
    ["M9", 457.040, 69.275],
    ["M9", 450.790, 154.875],
    ["M9", 450.790, 158.475],
    ["M9", 450.790, 162.075],
    ["M9", 450.790, 165.675],
    ["M9", 450.790, 169.275],
    ["M9", 457.040, 154.875],
    ["M9", 457.040, 158.475],
    ["M9", 457.040, 162.075],
    ["M9", 457.040, 165.675],
    ["M9", 457.040, 169.275],
    ["M9", 500.790, 4.875],
    ["M9", 500.790, 8.475],
    ["M9", 500.790, 12.075],
    ["M9", 500.790, 15.675],
    ["M9", 500.790, 19.275],
    ["M9", 507.040, 4.875],
    ["M9", 507.040, 8.475],
    ["M9", 507.040, 12.075],
    ["M9", 507.040, 15.675],
    ["M9", 507.040, 19.275],
    ["M9", 500.790, 104.875],
    ["M9", 500.790, 108.475],
    ["M9", 500.790, 112.075],
    ["M9", 500.790, 115.675],
    ["M9", 500.790, 119.275],
    ["M9", 507.040, 104.875],
    ["M9", 507.040, 108.475],
    ["M9", 507.040, 112.075],
    ["M9", 507.040, 115.675],
    ["M9", 507.040, 119.275],
    ["M9", 550.790, 54.875],
    ["M9", 550.790, 58.475],
    ["M9", 550.790, 62.075],
    ["M9", 550.790, 65.675],
    ["M9", 550.790, 69.275],
    ["M9", 557.040, 54.875],
    ["M9", 557.040, 58.475],
    ["M9", 557.040, 62.075],
    ["M9", 557.040, 65.675],
    ["M9", 557.040, 69.275],
    ["M9", 550.790, 154.875],
    ["M9", 550.790, 158.475],
    ["M9", 550.790, 162.075],
    ["M9", 550.790, 165.675],
    ["M9", 550.790, 169.275],
    ["M9", 557.040, 154.875],
    ["M9", 557.040, 158.475],
    ["M9", 557.040, 162.075],
    ["M9", 557.040, 165.675],
    ["M9", 557.040, 169.275],
    ["M9", 600.790, 4.875],
    ["M9", 600.790, 8.475],
    ["M9", 600.790, 12.075],
    ["M9", 600.790, 15.675],
    ["M9", 600.790, 19.275],
    ["M9", 607.040, 4.875],
    ["M9", 607.040, 8.475],
    ["M9", 607.040, 12.075],
    ["M9", 607.040, 15.675],
    ["M9", 607.040, 19.275],
    ["M9", 600.790, 104.875],
    ["M9", 600.790, 108.475],
    ["M9", 600.790, 112.075],
    ["M9", 600.790, 115.675],
    ["M9", 600.790, 119.275],
    ["M9", 607.040, 104.875],
    ["M9", 607.040, 108.475],
    ["M9", 607.040, 112.075],
    ["M9", 607.040, 115.675],
    ["M9", 607.040, 119.275]
]
sources.VSS = [
    ["M9", 4.240, 54.875],
    ["M9", 4.240, 58.475],
    ["M9", 4.240, 62.075],
    ["M9", 4.240, 65.675],
    ["M9", 4.240, 69.275],
    ["M9", 10.490, 54.875],
    ["M9", 10.490, 58.475],
    ["M9", 10.490, 62.075],
    ["M9", 10.490, 65.675],
    ["M9", 10.490, 69.275],
    ["M9", 4.240, 154.875],
    ["M9", 4.240, 158.475],
    ["M9", 4.240, 162.075],
    ["M9", 4.240, 165.675],
    ["M9", 4.240, 169.275],
    ["M9", 10.490, 154.875],
    ["M9", 10.490, 158.475],
    ["M9", 10.490, 162.075],
    ["M9", 10.490, 165.675],
    ["M9", 10.490, 169.275],
    ["M9", 54.240, 4.875],
    ["M9", 54.240, 8.475],
    ["M9", 54.240, 12.075],
    ["M9", 54.240, 15.675],
    ["M9", 54.240, 19.275],
    ["M9", 60.490, 4.875],
    ["M9", 60.490, 8.475],
    ["M9", 60.490, 12.075],
    ["M9", 60.490, 15.675],
    ["M9", 60.490, 19.275],
    ["M9", 54.240, 104.875],
    ["M9", 54.240, 108.475],
    ["M9", 54.240, 112.075],
    ["M9", 54.240, 115.675],
    ["M9", 54.240, 119.275],
    ["M9", 60.490, 104.875],
    ["M9", 60.490, 108.475],
    ["M9", 60.490, 112.075],
    ["M9", 60.490, 115.675],
    ["M9", 60.490, 119.275],
    ["M9", 104.240, 54.875],
    ["M9", 104.240, 58.475],
    ["M9", 104.240, 62.075],
    ["M9", 104.240, 65.675],
    ["M9", 104.240, 69.275],
    ["M9", 110.490, 54.875],
    ["M9", 110.490, 58.475],
    ["M9", 110.490, 62.075],
    ["M9", 110.490, 65.675],
    ["M9", 110.490, 69.275],
    ["M9", 104.240, 154.875],
    ["M9", 104.240, 158.475],
    ["M9", 104.240, 162.075],
    ["M9", 104.240, 165.675],
    ["M9", 104.240, 169.275],
    ["M9", 110.490, 154.875],
    ["M9", 110.490, 158.475],
    ["M9", 110.490, 162.075],
    ["M9", 110.490, 165.675],
    ["M9", 110.490, 169.275],
    ["M9", 154.240, 4.875],
    ["M9", 154.240, 8.475],
    ["M9", 154.240, 12.075],
    ["M9", 154.240, 15.675],
    ["M9", 154.240, 19.275],
    ["M9", 160.490, 4.875],
    ["M9", 160.490, 8.475],
    ["M9", 160.490, 12.075],
    ["M9", 160.490, 15.675],
    ["M9", 160.490, 19.275],
    ["M9", 154.240, 104.875],
    ["M9", 154.240, 108.475],
    ["M9", 154.240, 112.075],
    ["M9", 154.240, 115.675],
    ["M9", 154.240, 119.275],
    ["M9", 160.490, 104.875],
    ["M9", 160.490, 108.475],
    ["M9", 160.490, 112.075],
    ["M9", 160.490, 115.675],
    ["M9", 160.490, 119.275],
    ["M9", 204.240, 54.875],
    ["M9", 204.240, 58.475],
    ["M9", 204.240, 62.075],
    ["M9", 204.240, 65.675],
    ["M9", 204.240, 69.275],
    ["M9", 210.490, 54.875],
    ["M9", 210.490, 58.475],
    ["M9", 210.490, 62.075],
    ["M9", 210.490, 65.675],
    ["M9", 210.490, 69.275],
    ["M9", 204.240, 154.875],
    ["M9", 204.240, 158.475],
    ["M9", 204.240, 162.075],
    ["M9", 204.240, 165.675],
    ["M9", 204.240, 169.275],
    ["M9", 210.490, 154.875],
    ["M9", 210.490, 158.475],
    ["M9", 210.490, 162.075],
    ["M9", 210.490, 165.675],
    ["M9", 210.490, 169.275],
    ["M9", 254.240, 4.875],
    ["M9", 254.240, 8.475],
    ["M9", 254.240, 12.075],
    ["M9", 254.240, 15.675],
    ["M9", 254.240, 19.275],
    ["M9", 260.490, 4.875],
    ["M9", 260.490, 8.475],
    ["M9", 260.490, 12.075],
    ["M9", 260.490, 15.675],
    ["M9", 260.490, 19.275],
    ["M9", 254.240, 104.875],
    ["M9", 254.240, 108.475],
    ["M9", 254.240, 112.075],
    ["M9", 254.240, 115.675],
    ["M9", 254.240, 119.275],
    ["M9", 260.490, 104.875],
    ["M9", 260.490, 108.475],
    ["M9", 260.490, 112.075],
    ["M9", 260.490, 115.675],
    ["M9", 260.490, 119.275],
    ["M9", 304.240, 54.875],
    ["M9", 304.240, 58.475],
    ["M9", 304.240, 62.075],
    ["M9", 304.240, 65.675],
    ["M9", 304.240, 69.275],
    ["M9", 310.490, 54.875],
    ["M9", 310.490, 58.475],
    ["M9", 310.490, 62.075],
    ["M9", 310.490, 65.675],
    ["M9", 310.490, 69.275],
    ["M9", 304.240, 154.875],
    ["M9", 304.240, 158.475],
    ["M9", 304.240, 162.075],
    ["M9", 304.240, 165.675],
    ["M9", 304.240, 169.275],
    ["M9", 310.490, 154.875],
    ["M9", 310.490, 158.475],
    ["M9", 310.490, 162.075],
    ["M9", 310.490, 165.675],
    ["M9", 310.490, 169.275],
    ["M9", 354.240, 4.875],
    ["M9", 354.240, 8.475],
    ["M9", 354.240, 12.075],
    ["M9", 354.240, 15.675],
    ["M9", 354.240, 19.275],
    ["M9", 360.490, 4.875],
    ["M9", 360.490, 8.475],
    ["M9", 360.490, 12.075],
    ["M9", 360.490, 15.675],
    ["M9", 360.490, 19.275],
    ["M9", 354.240, 104.875],
    ["M9", 354.240, 108.475],
    ["M9", 354.240, 112.075],
    ["M9", 354.240, 115.675],
    ["M9", 354.240, 119.275],
    ["M9", 360.490, 104.875],
    ["M9", 360.490, 108.475],
    ["M9", 360.490, 112.075],
    ["M9", 360.490, 115.675],
    ["M9", 360.490, 119.275],
    ["M9", 404.240, 54.875],
    ["M9", 404.240, 58.475],
    ["M9", 404.240, 62.075],
    ["M9", 404.240, 65.675],
    ["M9", 404.240, 69.275],
    ["M9", 410.490, 54.875],
    ["M9", 410.490, 58.475],
    ["M9", 410.490, 62.075],
    ["M9", 410.490, 65.675],
    ["M9", 410.490, 69.275],
    ["M9", 404.240, 154.875],
    ["M9", 404.240, 158.475],
    ["M9", 404.240, 162.075],
    ["M9", 404.240, 165.675],
    ["M9", 404.240, 169.275],
    ["M9", 410.490, 154.875],
    ["M9", 410.490, 158.475],
    ["M9", 410.490, 162.075],
    ["M9", 410.490, 165.675],
    ["M9", 410.490, 169.275],
    ["M9", 454.240, 4.875],
    ["M9", 454.240, 8.475],
    ["M9", 454.240, 12.075],
    ["M9", 454.240, 15.675],
    ["M9", 454.240, 19.275],
    ["M9", 460.490, 4.875],
    ["M9", 460.490, 8.475],
    ["M9", 460.490, 12.075],
    ["M9", 460.490, 15.675],
    ["M9", 460.490, 19.275],
    ["M9", 454.240, 104.875],
    ["M9", 454.240, 108.475],
    ["M9", 454.240, 112.075],
    ["M9", 454.240, 115.675],
    ["M9", 454.240, 119.275],
    ["M9", 460.490, 104.875],
    ["M9", 460.490, 108.475],
    ["M9", 460.490, 112.075],
    ["M9", 460.490, 115.675],
    ["M9", 460.490, 119.275],
    ["M9", 504.240, 54.875],
    ["M9", 504.240, 58.475],
    ["M9", 504.240, 62.075],
    ["M9", 504.240, 65.675],
    ["M9", 504.240, 69.275],
    ["M9", 510.490, 54.875],
    ["M9", 510.490, 58.475],
    ["M9", 510.490, 62.075],
    ["M9", 510.490, 65.675],
    ["M9", 510.490, 69.275],
    ["M9", 504.240, 154.875],
    ["M9", 504.240, 158.475],
    ["M9", 504.240, 162.075],
    ["M9", 504.240, 165.675],
    ["M9", 504.240, 169.275],
    ["M9", 510.490, 154.875],
    ["M9", 510.490, 158.475],
    ["M9", 510.490, 162.075],
    ["M9", 510.490, 165.675],
    ["M9", 510.490, 169.275],
    ["M9", 554.240, 4.875],
    ["M9", 554.240, 8.475],
    ["M9", 554.240, 12.075],
    ["M9", 554.240, 15.675],
    ["M9", 554.240, 19.275],
    ["M9", 560.490, 4.875],
    ["M9", 560.490, 8.475],
    ["M9", 560.490, 12.075],
    ["M9", 560.490, 15.675],
    ["M9", 560.490, 19.275],
    ["M9", 554.240, 104.875],
    ["M9", 554.240, 108.475],
    ["M9", 554.240, 112.075],
    ["M9", 554.240, 115.675],
    ["M9", 554.240, 119.275],
    ["M9", 560.490, 104.875],
    ["M9", 560.490, 108.475],
    ["M9", 560.490, 112.075],
    ["M9", 560.490, 115.675],
    ["M9", 560.490, 119.275],
    ["M9", 604.240, 54.875],
    ["M9", 604.240, 58.475],
    ["M9", 604.240, 62.075],
    ["M9", 604.240, 65.675],
    ["M9", 604.240, 69.275],
    ["M9", 604.240, 154.875],
    ["M9", 604.240, 158.475],
    ["M9", 604.240, 162.075],
    ["M9", 604.240, 165.675],
    ["M9", 604.240, 169.275]
]
