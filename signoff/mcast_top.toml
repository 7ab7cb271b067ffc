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
    ["M9", 8.040, 4.875],
    ["M9", 8.040, 8.475],
    ["M9", 8.040, 12.075],
    ["M9", 8.040, 15.675],
    ["M9", 8.040, 19.275],
    ["M9", 8.040, 104.875],
    ["M9", 8.040, 108.475],
    ["M9", 8.040, 112.075],
    ["M9", 8.040, 115.675],
    ["M9", 8.040, 119.275],
    ["M9", 58.040, 54.875],
    ["M9", 58.040, 58.475],
    ["M9", 58.040, 62.075],
    ["M9", 58.040, 65.675],
    ["M9", 58.040, 69.275],
    ["M9", 58.040, 154.875],
    ["M9", 58.040, 158.475],
    ["M9", 58.040, 162.075],
    ["M9", 58.040, 165.675],
    ["M9", 58.040, 169.275],
    ["M9", 108.040, 4.875],
    ["M9", 108.040, 8.475],
    ["M9", 108.040, 12.075],
    ["M9", 108.040, 15.675],
    ["M9", 108.040, 19.275],
    ["M9", 108.040, 104.875],
    ["M9", 108.040, 108.475],
    ["M9", 108.040, 112.075],
    ["M9", 108.040, 115.675],
    ["M9", 108.040, 119.275],
    ["M9", 158.040, 54.875],
    ["M9", 158.040, 58.475],
    ["M9", 158.040, 62.075],
    ["M9", 158.040, 65.675],
    ["M9", 158.040, 69.275],
    ["M9", 158.040, 154.875],
    ["M9", 158.040, 158.475],
    ["M9", 158.040, 162.075],
    ["M9", 158.040, 165.675],
    ["M9", 158.040, 169.275],
    ["M9", 208.040, 4.875],
    ["M9", 208.040, 8.475],
    ["M9", 208.040, 12.075],
    ["M9", 208.040, 15.675],
    ["M9", 208.040, 19.275],
    ["M9", 208.040, 104.875],
    ["M9", 208.040, 108.475],
    ["M9", 208.040, 112.075],
    ["M9", 208.040, 115.675],
    ["M9", 208.040, 119.275],
    ["M9", 258.040, 54.875],
    ["M9", 258.040, 58.475],
    ["M9", 258.040, 62.075],
    ["M9", 258.040, 65.675],
    ["M9", 258.040, 69.275],
    ["M9", 258.040, 154.875],
    ["M9", 258.040, 158.475],
    ["M9", 258.040, 162.075],
    ["M9", 258.040, 165.675],
    ["M9", 258.040, 169.275],
    ["M9", 308.040, 4.875],
    ["M9", 308.040, 8.475],
    ["M9", 308.040, 12.075],
    ["M9", 308.040, 15.675],
    ["M9", 308.040, 19.275],
    ["M9", 308.040, 104.875],
    ["M9", 308.040, 108.475],
    ["M9", 308.040, 112.075],
    ["M9", 308.040, 115.675],
    ["M9", 308.040, 119.275],
    ["M9", 358.040, 54.875],
    ["M9", 358.040, 58.475],
    ["M9", 358.040, 62.075],
    ["M9", 358.040, 65.675],
    ["M9", 358.040, 69.275],
    ["M9", 358.040, 154.875],
    ["M9", 358.040, 158.475],
    ["M9", 358.040, 162.075],
    ["M9", 358.040, 165.675],
    ["M9", 358.040, 169.275],
    ["M9", 408.040, 4.875],
    ["M9", 408.040, 8.475],
    ["M9", 408.040, 12.075],
    ["M9", 408.040, 15.675],
    ["M9", 408.040, 19.275],
    ["M9", 408.040, 104.875],
    ["M9", 408.040, 108.475],
    ["M9", 408.040, 112.075],
    ["M9", 408.040, 115.675],
    ["M9", 408.040, 119.275],
    ["M9", 458.040, 54.875],
    ["M9", 458.040, 58.475],
    ["M9", 458.040, 62.075],
    ["M9", 458.040, 65.675],
    ["M9", 458.040, 69.275],
    ["M9", 458.040, 154.875],
    ["M9", 458.040, 158.475],
    ["M9", 458.040, 162.075],
    ["M9", 458.040, 165.675],
    ["M9", 458.040, 169.275],
    ["M9", 508.040, 4.875],
    ["M9", 508.040, 8.475],
    ["M9", 508.040, 12.075],
    ["M9", 508.040, 15.675],
    ["M9", 508.040, 19.275],
    ["M9", 508.040, 104.875],
    ["M9", 508.040, 108.475],
    ["M9", 508.040, 112.075],
    ["M9", 508.040, 115.675],
    ["M9", 508.040, 119.275],
    ["M9", 558.040, 54.875],
    ["M9", 558.040, 58.475],
    ["M9", 558.040, 62.075],
    ["M9", 558.040, 65.675],
    ["M9", 558.040, 69.275],
    ["M9", 558.040, 154.875],
    ["M9", 558.040, 158.475],
    ["M9", 558.040, 162.075],
    ["M9", 558.040, 165.675],
    ["M9", 558.040, 169.275],
    ["M9", 608.040, 4.875],
    ["M9", 608.040, 8.475],
    ["M9", 608.040, 12.075],
    ["M9", 608.040, 15.675],
    ["M9", 608.040, 19.275],
    ["M9", 608.040, 104.875],
    ["M9", 608.040, 108.475],
    ["M9", 608.040, 112.075],
    ["M9", 608.040, 115.675],
    ["M9", 608.040, 119.275]
]
sources.VSS = [
    ["M9", 3.240, 54.875],
    ["M9", 3.240, 58.475],
    ["M9", 3.240, 62.075],
    ["M9", 3.240, 65.675],
    ["M9", 3.240, 69.275],
    ["M9", 3.240, 154.875],
    ["M9", 3.240, 158.475],
    ["M9", 3.240, 162.075],
    ["M9", 3.240, 165.675],
    ["M9", 3.240, 169.275],
    ["M9", 53.240, 4.875],
    ["M9", 53.240, 8.475],
    ["M9", 53.240, 12.075],
    ["M9", 53.240, 15.675],
    ["M9", 53.240, 19.275],
    ["M9", 53.240, 104.875],
    ["M9", 53.240, 108.475],
    ["M9", 53.240, 112.075],
    ["M9", 53.240, 115.675],
    ["M9", 53.240, 119.275],
    ["M9", 103.240, 54.875],
    ["M9", 103.240, 58.475],
    ["M9", 103.240, 62.075],
    ["M9", 103.240, 65.675],
    ["M9", 103.240, 69.275],
    ["M9", 103.240, 154.875],
    ["M9", 103.240, 158.475],
    ["M9", 103.240, 162.075],
    ["M9", 103.240, 165.675],
    ["M9", 103.240, 169.275],
    ["M9", 153.240, 4.875],
    ["M9", 153.240, 8.475],
    ["M9", 153.240, 12.075],
    ["M9", 153.240, 15.675],
    ["M9", 153.240, 19.275],
    ["M9", 153.240, 104.875],
    ["M9", 153.240, 108.475],
    ["M9", 153.240, 112.075],
    ["M9", 153.240, 115.675],
    ["M9", 153.240, 119.275],
    ["M9", 203.240, 54.875],
    ["M9", 203.240, 58.475],
    ["M9", 203.240, 62.075],
    ["M9", 203.240, 65.675],
    ["M9", 203.240, 69.275],
    ["M9", 203.240, 154.875],
    ["M9", 203.240, 158.475],
    ["M9", 203.240, 162.075],
    ["M9", 203.240, 165.675],
    ["M9", 203.240, 169.275],
    ["M9", 253.240, 4.875],
    ["M9", 253.240, 8.475],
    ["M9", 253.240, 12.075],
    ["M9", 253.240, 15.675],
    ["M9", 253.240, 19.275],
    ["M9", 253.240, 104.875],
    ["M9", 253.240, 108.475],
    ["M9", 253.240, 112.075],
    ["M9", 253.240, 115.675],
    ["M9", 253.240, 119.275],
    ["M9", 303.240, 54.875],
    ["M9", 303.240, 58.475],
    ["M9", 303.240, 62.075],
    ["M9", 303.240, 65.675],
    ["M9", 303.240, 69.275],
    ["M9", 303.240, 154.875],
    ["M9", 303.240, 158.475],
    ["M9", 303.240, 162.075],
    ["M9", 303.240, 165.675],
    ["M9", 303.240, 169.275],
    ["M9", 353.240, 4.875],
    ["M9", 353.240, 8.475],
    ["M9", 353.240, 12.075],
    ["M9", 353.240, 15.675],
    ["M9", 353.240, 19.275],
    ["M9", 353.240, 104.875],
    ["M9", 353.240, 108.475],
    ["M9", 353.240, 112.075],
    ["M9", 353.240, 115.675],
    ["M9", 353.240, 119.275],
    ["M9", 403.240, 54.875],
    ["M9", 403.240, 58.475],
    ["M9", 403.240, 62.075],
    ["M9", 403.240, 65.675],
    ["M9", 403.240, 69.275],
    ["M9", 403.240, 154.875],
    ["M9", 403.240, 158.475],
    ["M9", 403.240, 162.075],
    ["M9", 403.240, 165.675],
    ["M9", 403.240, 169.275],
    ["M9", 453.240, 4.875],
    ["M9", 453.240, 8.475],
    ["M9", 453.240, 12.075],
    ["M9", 453.240, 15.675],
    ["M9", 453.240, 19.275],
    ["M9", 453.240, 104.875],
    ["M9", 453.240, 108.475],
    ["M9", 453.240, 112.075],
    ["M9", 453.240, 115.675],
    ["M9", 453.240, 119.275],
    ["M9", 503.240, 54.875],
    ["M9", 503.240, 58.475],
    ["M9", 503.240, 62.075],
    ["M9", 503.240, 65.675],
    ["M9", 503.240, 69.275],
    ["M9", 503.240, 154.875],
    ["M9", 503.240, 158.475],
    ["M9", 503.240, 162.075],
    ["M9", 503.240, 165.675],
    ["M9", 503.240, 169.275],
    ["M9", 553.240, 4.875],
    ["M9", 553.240, 8.475],
    ["M9", 553.240, 12.075],
    ["M9", 553.240, 15.675],
    ["M9", 553.240, 19.275],
    ["M9", 553.240, 104.875],
    ["M9", 553.240, 108.475],
    ["M9", 553.240, 112.075],
    ["M9", 553.240, 115.675],
    ["M9", 553.240, 119.275],
    ["M9", 603.240, 54.875],
    ["M9", 603.240, 58.475],
    ["M9", 603.240, 62.075],
    ["M9", 603.240, 65.675],
    ["M9", 603.240, 69.275],
    ["M9", 603.240, 154.875],
    ["M9", 603.240, 158.475],
    ["M9", 603.240, 162.075],
    ["M9", 603.240, 165.675],
    ["M9", 603.240, 169.275]
]
