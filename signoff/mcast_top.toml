include = "signoff/mcast_top.limits.toml"
design = "designs/mcast_top.json"
patience = 4

[files]
synth = "build/top/synth/mcast_top.v"
def = "build/top/orfs/results/asap7/mcast_top/base/7_eco.def"
gds = "build/top/orfs/results/asap7/mcast_top/base/7_eco.gds"

# RATE GOALS
# Back-to-back tiles in the bench's back_to_back run, from the specification's
# rate table: one group a cycle from four groups up, 2N / max(2N, N + 4)
# below, and 2N / max(2N + 2, N + 4) for tiles that end in a tail flit, each
# rounded down to the whole percent that the bench prints. The drain overhead
# goal stands in the locked limits.
[[goal]]
figure = "bench_back_to_back_rate_1_pct"
min = 40

[[goal]]
figure = "bench_back_to_back_rate_2_pct"
min = 66

[[goal]]
figure = "bench_back_to_back_rate_3_pct"
min = 85

[[goal]]
figure = "bench_back_to_back_rate_4_pct"
min = 100

[[goal]]
figure = "bench_back_to_back_rate_16_pct"
min = 100

[[goal]]
figure = "bench_back_to_back_rate_64_pct"
min = 100

[[goal]]
figure = "bench_back_to_back_tail_rate_2_pct"
min = 66

[[goal]]
figure = "bench_back_to_back_tail_rate_4_pct"
min = 80

[[goal]]
figure = "bench_back_to_back_tail_rate_16_pct"
min = 94

[[goal]]
figure = "bench_back_to_back_tail_rate_64_pct"
min = 98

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
# The tile's own run judges the ECO stage's GDS, of which the hand-off copy
# differs only in its time stamps.
[[macro]]
name = "mcast_tile"
lef = "build/tile/views/mcast_tile.lef"
gds = "build/tile/orfs/results/asap7/mcast_tile/base/7_eco.gds"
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
# In bist, test mode is clear and BIST runs in the system through the TAP,
# where a reset cuts a run short (specification, What each reset does). rst_n
# is therefore judged there as in func.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "outside reset, asserted asynchronously and released through the two-stage synchronizer and its stretch"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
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
from = ["u_test.u_bist.done*", "u_test.u_bist.pass*", "u_test.u_test_ctrl.refused_status*"]
reason = "BIST done, the six pass flags and the refused status, levels that hold until the next start and reach the TAP through u_sync_done, u_sync_pass and u_sync_refused"

# POWER
# Feed points on the M9 straps under each 16 um bump pad, written by
# flow/mcast_top/bumps.tcl from the die size (make top-sources).
[power]
mode = "func"
workload = "test=workload"

# Peak load only, while one set drains and the other fills. In the bench's
# workload run set 0's drain_start is high in cycle 643, three cycles after
# the second tile's first group was taken, and the sixth tile's fill_done in
# cycle 3202. clk rises every 0.910 ns as simulated (0.4545 ns half periods at
# 1 ps), so the edges that end those cycles fall at 1 + 643.5 x 0.910 ns and
# 1 + 3202.5 x 0.910 ns. The window leaves out reset, start-up, the first fill
# and the last drain.
from_ns = 586.585
to_ns = 2915.275
sources.VDD = [
    ["M9", 12.830, 4.470],
    ["M9", 12.830, 8.070],
    ["M9", 12.830, 11.670],
    ["M9", 12.830, 15.270],
    ["M9", 12.830, 18.870],
    ["M9", 19.080, 4.470],
    ["M9", 19.080, 8.070],
    ["M9", 19.080, 11.670],
    ["M9", 19.080, 15.270],
    ["M9", 19.080, 18.870],
    ["M9", 12.830, 104.470],
    ["M9", 12.830, 108.070],
    ["M9", 12.830, 111.670],
    ["M9", 12.830, 115.270],
    ["M9", 12.830, 118.870],
    ["M9", 19.080, 104.470],
    ["M9", 19.080, 108.070],
    ["M9", 19.080, 111.670],
    ["M9", 19.080, 115.270],
    ["M9", 19.080, 118.870],
    ["M9", 62.830, 54.470],
    ["M9", 62.830, 58.070],
    ["M9", 62.830, 61.670],
    ["M9", 62.830, 65.270],
    ["M9", 62.830, 68.870],
    ["M9", 69.080, 54.470],
    ["M9", 69.080, 58.070],
    ["M9", 69.080, 61.670],
    ["M9", 69.080, 65.270],
    ["M9", 69.080, 68.870],
    ["M9", 62.830, 154.470],
    ["M9", 62.830, 158.070],
    ["M9", 62.830, 161.670],
    ["M9", 62.830, 165.270],
    ["M9", 62.830, 168.870],
    ["M9", 69.080, 154.470],
    ["M9", 69.080, 158.070],
    ["M9", 69.080, 161.670],
    ["M9", 69.080, 165.270],
    ["M9", 69.080, 168.870],
    ["M9", 112.830, 4.470],
    ["M9", 112.830, 8.070],
    ["M9", 112.830, 11.670],
    ["M9", 112.830, 15.270],
    ["M9", 112.830, 18.870],
    ["M9", 119.080, 4.470],
    ["M9", 119.080, 8.070],
    ["M9", 119.080, 11.670],
    ["M9", 119.080, 15.270],
    ["M9", 119.080, 18.870],
    ["M9", 112.830, 104.470],
    ["M9", 112.830, 108.070],
    ["M9", 112.830, 111.670],
    ["M9", 112.830, 115.270],
    ["M9", 112.830, 118.870],
    ["M9", 119.080, 104.470],
    ["M9", 119.080, 108.070],
    ["M9", 119.080, 111.670],
    ["M9", 119.080, 115.270],
    ["M9", 119.080, 118.870],
    ["M9", 162.830, 54.470],
    ["M9", 162.830, 58.070],
    ["M9", 162.830, 61.670],
    ["M9", 162.830, 65.270],
    ["M9", 162.830, 68.870],
    ["M9", 169.080, 54.470],
    ["M9", 169.080, 58.070],
    ["M9", 169.080, 61.670],
    ["M9", 169.080, 65.270],
    ["M9", 169.080, 68.870],
    ["M9", 162.830, 154.470],
    ["M9", 162.830, 158.070],
    ["M9", 162.830, 161.670],
    ["M9", 162.830, 165.270],
    ["M9", 162.830, 168.870],
    ["M9", 169.080, 154.470],
    ["M9", 169.080, 158.070],
    ["M9", 169.080, 161.670],
    ["M9", 169.080, 165.270],
    ["M9", 169.080, 168.870],
    ["M9", 212.830, 4.470],
    ["M9", 212.830, 8.070],
    ["M9", 212.830, 11.670],
    ["M9", 212.830, 15.270],
    ["M9", 212.830, 18.870],
    ["M9", 219.080, 4.470],
    ["M9", 219.080, 8.070],
    ["M9", 219.080, 11.670],
    ["M9", 219.080, 15.270],
    ["M9", 219.080, 18.870],
    ["M9", 212.830, 104.470],
    ["M9", 212.830, 108.070],
    ["M9", 212.830, 111.670],
    ["M9", 212.830, 115.270],
    ["M9", 212.830, 118.870],
    ["M9", 219.080, 104.470],
    ["M9", 219.080, 108.070],
    ["M9", 219.080, 111.670],
    ["M9", 219.080, 115.270],
    ["M9", 219.080, 118.870],
    ["M9", 262.830, 54.470],
    ["M9", 262.830, 58.070],
    ["M9", 262.830, 61.670],
    ["M9", 262.830, 65.270],
    ["M9", 262.830, 68.870],
    ["M9", 269.080, 54.470],
    ["M9", 269.080, 58.070],
    ["M9", 269.080, 61.670],
    ["M9", 269.080, 65.270],
    ["M9", 269.080, 68.870],
    ["M9", 262.830, 154.470],
    ["M9", 262.830, 158.070],
    ["M9", 262.830, 161.670],
    ["M9", 262.830, 165.270],
    ["M9", 262.830, 168.870],
    ["M9", 269.080, 154.470],
    ["M9", 269.080, 158.070],
    ["M9", 269.080, 161.670],
    ["M9", 269.080, 165.270],
    ["M9", 269.080, 168.870],
    ["M9", 312.830, 4.470],
    ["M9", 312.830, 8.070],
    ["M9", 312.830, 11.670],
    ["M9", 312.830, 15.270],
    ["M9", 312.830, 18.870],
    ["M9", 319.080, 4.470],
    ["M9", 319.080, 8.070],
    ["M9", 319.080, 11.670],
    ["M9", 319.080, 15.270],
    ["M9", 319.080, 18.870],
    ["M9", 312.830, 104.470],
    ["M9", 312.830, 108.070],
    ["M9", 312.830, 111.670],
    ["M9", 312.830, 115.270],
    ["M9", 312.830, 118.870],
    ["M9", 319.080, 104.470],
    ["M9", 319.080, 108.070],
    ["M9", 319.080, 111.670],
    ["M9", 319.080, 115.270],
    ["M9", 319.080, 118.870],
    ["M9", 362.830, 54.470],
    ["M9", 362.830, 58.070],
    ["M9", 362.830, 61.670],
    ["M9", 362.830, 65.270],
    ["M9", 362.830, 68.870],
    ["M9", 369.080, 54.470],
    ["M9", 369.080, 58.070],
    ["M9", 369.080, 61.670],
    ["M9", 369.080, 65.270],
    ["M9", 369.080, 68.870],
    ["M9", 362.830, 154.470],
    ["M9", 362.830, 158.070],
    ["M9", 362.830, 161.670],
    ["M9", 362.830, 165.270],
    ["M9", 362.830, 168.870],
    ["M9", 369.080, 154.470],
    ["M9", 369.080, 158.070],
    ["M9", 369.080, 161.670],
    ["M9", 369.080, 165.270],
    ["M9", 369.080, 168.870],
    ["M9", 412.830, 4.470],
    ["M9", 412.830, 8.070],
    ["M9", 412.830, 11.670],
    ["M9", 412.830, 15.270],
    ["M9", 412.830, 18.870],
    ["M9", 419.080, 4.470],
    ["M9", 419.080, 8.070],
    ["M9", 419.080, 11.670],
    ["M9", 419.080, 15.270],
    ["M9", 419.080, 18.870],
    ["M9", 412.830, 104.470],
    ["M9", 412.830, 108.070],
    ["M9", 412.830, 111.670],
    ["M9", 412.830, 115.270],
    ["M9", 412.830, 118.870],
    ["M9", 419.080, 104.470],
    ["M9", 419.080, 108.070],
    ["M9", 419.080, 111.670],
    ["M9", 419.080, 115.270],
    ["M9", 419.080, 118.870],
    ["M9", 462.830, 54.470],
    ["M9", 462.830, 58.070],
    ["M9", 462.830, 61.670],
    ["M9", 462.830, 65.270],
    ["M9", 462.830, 68.870],
    ["M9", 469.080, 54.470],
    ["M9", 469.080, 58.070],
    ["M9", 469.080, 61.670],
    ["M9", 469.080, 65.270],
    ["M9", 469.080, 68.870],
    ["M9", 462.830, 154.470],
    ["M9", 462.830, 158.070],
    ["M9", 462.830, 161.670],
    ["M9", 462.830, 165.270],
    ["M9", 462.830, 168.870],
    ["M9", 469.080, 154.470],
    ["M9", 469.080, 158.070],
    ["M9", 469.080, 161.670],
    ["M9", 469.080, 165.270],
    ["M9", 469.080, 168.870],
    ["M9", 512.830, 4.470],
    ["M9", 512.830, 8.070],
    ["M9", 512.830, 11.670],
    ["M9", 512.830, 15.270],
    ["M9", 512.830, 18.870],
    ["M9", 519.080, 4.470],
    ["M9", 519.080, 8.070],
    ["M9", 519.080, 11.670],
    ["M9", 519.080, 15.270],
    ["M9", 519.080, 18.870],
    ["M9", 512.830, 104.470],
    ["M9", 512.830, 108.070],
    ["M9", 512.830, 111.670],
    ["M9", 512.830, 115.270],
    ["M9", 512.830, 118.870],
    ["M9", 519.080, 104.470],
    ["M9", 519.080, 108.070],
    ["M9", 519.080, 111.670],
    ["M9", 519.080, 115.270],
    ["M9", 519.080, 118.870],
    ["M9", 562.830, 54.470],
    ["M9", 562.830, 58.070],
    ["M9", 562.830, 61.670],
    ["M9", 562.830, 65.270],
    ["M9", 562.830, 68.870],
    ["M9", 569.080, 54.470],
    ["M9", 569.080, 58.070],
    ["M9", 569.080, 61.670],
    ["M9", 569.080, 65.270],
    ["M9", 569.080, 68.870],
    ["M9", 562.830, 154.470],
    ["M9", 562.830, 158.070],
    ["M9", 562.830, 161.670],
    ["M9", 562.830, 165.270],
    ["M9", 562.830, 168.870],
    ["M9", 569.080, 154.470],
    ["M9", 569.080, 158.070],
    ["M9", 569.080, 161.670],
    ["M9", 569.080, 165.270],
    ["M9", 569.080, 168.870]
]
sources.VSS = [
    ["M9", 16.280, 54.470],
    ["M9", 16.280, 58.070],
    ["M9", 16.280, 61.670],
    ["M9", 16.280, 65.270],
    ["M9", 16.280, 68.870],
    ["M9", 22.530, 54.470],
    ["M9", 22.530, 58.070],
    ["M9", 22.530, 61.670],
    ["M9", 22.530, 65.270],
    ["M9", 22.530, 68.870],
    ["M9", 16.280, 154.470],
    ["M9", 16.280, 158.070],
    ["M9", 16.280, 161.670],
    ["M9", 16.280, 165.270],
    ["M9", 16.280, 168.870],
    ["M9", 22.530, 154.470],
    ["M9", 22.530, 158.070],
    ["M9", 22.530, 161.670],
    ["M9", 22.530, 165.270],
    ["M9", 22.530, 168.870],
    ["M9", 66.280, 4.470],
    ["M9", 66.280, 8.070],
    ["M9", 66.280, 11.670],
    ["M9", 66.280, 15.270],
    ["M9", 66.280, 18.870],
    ["M9", 72.530, 4.470],
    ["M9", 72.530, 8.070],
    ["M9", 72.530, 11.670],
    ["M9", 72.530, 15.270],
    ["M9", 72.530, 18.870],
    ["M9", 66.280, 104.470],
    ["M9", 66.280, 108.070],
    ["M9", 66.280, 111.670],
    ["M9", 66.280, 115.270],
    ["M9", 66.280, 118.870],
    ["M9", 72.530, 104.470],
    ["M9", 72.530, 108.070],
    ["M9", 72.530, 111.670],
    ["M9", 72.530, 115.270],
    ["M9", 72.530, 118.870],
    ["M9", 116.280, 54.470],
    ["M9", 116.280, 58.070],
    ["M9", 116.280, 61.670],
    ["M9", 116.280, 65.270],
    ["M9", 116.280, 68.870],
    ["M9", 122.530, 54.470],
    ["M9", 122.530, 58.070],
    ["M9", 122.530, 61.670],
    ["M9", 122.530, 65.270],
    ["M9", 122.530, 68.870],
    ["M9", 116.280, 154.470],
    ["M9", 116.280, 158.070],
    ["M9", 116.280, 161.670],
    ["M9", 116.280, 165.270],
    ["M9", 116.280, 168.870],
    ["M9", 122.530, 154.470],
    ["M9", 122.530, 158.070],
    ["M9", 122.530, 161.670],
    ["M9", 122.530, 165.270],
    ["M9", 122.530, 168.870],
    ["M9", 166.280, 4.470],
    ["M9", 166.280, 8.070],
    ["M9", 166.280, 11.670],
    ["M9", 166.280, 15.270],
    ["M9", 166.280, 18.870],
    ["M9", 172.530, 4.470],
    ["M9", 172.530, 8.070],
    ["M9", 172.530, 11.670],
    ["M9", 172.530, 15.270],
    ["M9", 172.530, 18.870],
    ["M9", 166.280, 104.470],
    ["M9", 166.280, 108.070],
    ["M9", 166.280, 111.670],
    ["M9", 166.280, 115.270],
    ["M9", 166.280, 118.870],
    ["M9", 172.530, 104.470],
    ["M9", 172.530, 108.070],
    ["M9", 172.530, 111.670],
    ["M9", 172.530, 115.270],
    ["M9", 172.530, 118.870],
    ["M9", 216.280, 54.470],
    ["M9", 216.280, 58.070],
    ["M9", 216.280, 61.670],
    ["M9", 216.280, 65.270],
    ["M9", 216.280, 68.870],
    ["M9", 222.530, 54.470],
    ["M9", 222.530, 58.070],
    ["M9", 222.530, 61.670],
    ["M9", 222.530, 65.270],
    ["M9", 222.530, 68.870],
    ["M9", 216.280, 154.470],
    ["M9", 216.280, 158.070],
    ["M9", 216.280, 161.670],
    ["M9", 216.280, 165.270],
    ["M9", 216.280, 168.870],
    ["M9", 222.530, 154.470],
    ["M9", 222.530, 158.070],
    ["M9", 222.530, 161.670],
    ["M9", 222.530, 165.270],
    ["M9", 222.530, 168.870],
    ["M9", 266.280, 4.470],
    ["M9", 266.280, 8.070],
    ["M9", 266.280, 11.670],
    ["M9", 266.280, 15.270],
    ["M9", 266.280, 18.870],
    ["M9", 272.530, 4.470],
    ["M9", 272.530, 8.070],
    ["M9", 272.530, 11.670],
    ["M9", 272.530, 15.270],
    ["M9", 272.530, 18.870],
    ["M9", 266.280, 104.470],
    ["M9", 266.280, 108.070],
    ["M9", 266.280, 111.670],
    ["M9", 266.280, 115.270],
    ["M9", 266.280, 118.870],
    ["M9", 272.530, 104.470],
    ["M9", 272.530, 108.070],
    ["M9", 272.530, 111.670],
    ["M9", 272.530, 115.270],
    ["M9", 272.530, 118.870],
    ["M9", 316.280, 54.470],
    ["M9", 316.280, 58.070],
    ["M9", 316.280, 61.670],
    ["M9", 316.280, 65.270],
    ["M9", 316.280, 68.870],
    ["M9", 322.530, 54.470],
    ["M9", 322.530, 58.070],
    ["M9", 322.530, 61.670],
    ["M9", 322.530, 65.270],
    ["M9", 322.530, 68.870],
    ["M9", 316.280, 154.470],
    ["M9", 316.280, 158.070],
    ["M9", 316.280, 161.670],
    ["M9", 316.280, 165.270],
    ["M9", 316.280, 168.870],
    ["M9", 322.530, 154.470],
    ["M9", 322.530, 158.070],
    ["M9", 322.530, 161.670],
    ["M9", 322.530, 165.270],
    ["M9", 322.530, 168.870],
    ["M9", 366.280, 4.470],
    ["M9", 366.280, 8.070],
    ["M9", 366.280, 11.670],
    ["M9", 366.280, 15.270],
    ["M9", 366.280, 18.870],
    ["M9", 372.530, 4.470],
    ["M9", 372.530, 8.070],
    ["M9", 372.530, 11.670],
    ["M9", 372.530, 15.270],
    ["M9", 372.530, 18.870],
    ["M9", 366.280, 104.470],
    ["M9", 366.280, 108.070],
    ["M9", 366.280, 111.670],
    ["M9", 366.280, 115.270],
    ["M9", 366.280, 118.870],
    ["M9", 372.530, 104.470],
    ["M9", 372.530, 108.070],
    ["M9", 372.530, 111.670],
    ["M9", 372.530, 115.270],
    ["M9", 372.530, 118.870],
    ["M9", 416.280, 54.470],
    ["M9", 416.280, 58.070],
    ["M9", 416.280, 61.670],
    ["M9", 416.280, 65.270],
    ["M9", 416.280, 68.870],
    ["M9", 422.530, 54.470],
    ["M9", 422.530, 58.070],
    ["M9", 422.530, 61.670],
    ["M9", 422.530, 65.270],
    ["M9", 422.530, 68.870],
    ["M9", 416.280, 154.470],
    ["M9", 416.280, 158.070],
    ["M9", 416.280, 161.670],
    ["M9", 416.280, 165.270],
    ["M9", 416.280, 168.870],
    ["M9", 422.530, 154.470],
    ["M9", 422.530, 158.070],
    ["M9", 422.530, 161.670],
    ["M9", 422.530, 165.270],
    ["M9", 422.530, 168.870],
    ["M9", 466.280, 4.470],
    ["M9", 466.280, 8.070],
    ["M9", 466.280, 11.670],
    ["M9", 466.280, 15.270],
    ["M9", 466.280, 18.870],
    ["M9", 472.530, 4.470],
    ["M9", 472.530, 8.070],
    ["M9", 472.530, 11.670],
    ["M9", 472.530, 15.270],
    ["M9", 472.530, 18.870],
    ["M9", 466.280, 104.470],
    ["M9", 466.280, 108.070],
    ["M9", 466.280, 111.670],
    ["M9", 466.280, 115.270],
    ["M9", 466.280, 118.870],
    ["M9", 472.530, 104.470],
    ["M9", 472.530, 108.070],
    ["M9", 472.530, 111.670],
    ["M9", 472.530, 115.270],
    ["M9", 472.530, 118.870],
    ["M9", 516.280, 54.470],
    ["M9", 516.280, 58.070],
    ["M9", 516.280, 61.670],
    ["M9", 516.280, 65.270],
    ["M9", 516.280, 68.870],
    ["M9", 522.530, 54.470],
    ["M9", 522.530, 58.070],
    ["M9", 522.530, 61.670],
    ["M9", 522.530, 65.270],
    ["M9", 522.530, 68.870],
    ["M9", 516.280, 154.470],
    ["M9", 516.280, 158.070],
    ["M9", 516.280, 161.670],
    ["M9", 516.280, 165.270],
    ["M9", 516.280, 168.870],
    ["M9", 522.530, 154.470],
    ["M9", 522.530, 158.070],
    ["M9", 522.530, 161.670],
    ["M9", 522.530, 165.270],
    ["M9", 522.530, 168.870],
    ["M9", 566.280, 4.470],
    ["M9", 566.280, 8.070],
    ["M9", 566.280, 11.670],
    ["M9", 566.280, 15.270],
    ["M9", 566.280, 18.870],
    ["M9", 572.530, 4.470],
    ["M9", 572.530, 8.070],
    ["M9", 572.530, 11.670],
    ["M9", 572.530, 15.270],
    ["M9", 572.530, 18.870],
    ["M9", 566.280, 104.470],
    ["M9", 566.280, 108.070],
    ["M9", 566.280, 111.670],
    ["M9", 566.280, 115.270],
    ["M9", 566.280, 118.870],
    ["M9", 572.530, 104.470],
    ["M9", 572.530, 108.070],
    ["M9", 572.530, 111.670],
    ["M9", 572.530, 115.270],
    ["M9", 572.530, 118.870]
]

# HAND-OFF VIEWS
# Committed copies in views/, refreshed by make views-commit
[[rebuilt]]
committed = "views/mcast_top/mcast_top.lef"
built = "build/top/views/mcast_top.lef"

[[rebuilt]]
committed = "views/mcast_top/mcast_top_*.lib"
built = "build/top/views/mcast_top_*.lib"

[[rebuilt]]
committed = "views/mcast_top/mcast_top_*.sdc"
built = "build/top/views/mcast_top_*.sdc"

[[rebuilt]]
committed = "views/mcast_top/mcast_top_chains.txt"
built = "build/top/views/mcast_top_chains.txt"

# OWN CHECKS ON PLANTED FAULTS
# Each build damages the copy's final results or constraints, and the check's
# own make target must then fail with its message. The commands run on one
# thread each, since several faults run side by side.
[[fault]]
name = "top_act_ready_unreset"
build = "python3 scripts/netlist_fault.py build/top/orfs/results/asap7/mcast_top/base/7_eco.v build/top/orfs/results/asap7/mcast_top/base/7_eco.v --module mcast_top --unreset act_ready"
command = "make reset-xsim LEVEL=mcast_top THREADS=1"
says = "unknown port control"
needs = ["build/top/orfs/results/asap7/mcast_top/base/7_eco.v", "build/tile/orfs/results/asap7/mcast_tile/base/7_eco.v", "build/checks/cells/asap7_cells.v"]

[[fault]]
name = "top_bvalid_unreset"
build = "python3 scripts/netlist_fault.py build/top/orfs/results/asap7/mcast_top/base/7_eco.v build/top/orfs/results/asap7/mcast_top/base/7_eco.v --module mcast_top --unreset s_axi_bvalid"
command = "make reset-xsim LEVEL=mcast_top THREADS=1"
says = "unknown AXI control"
needs = ["build/top/orfs/results/asap7/mcast_top/base/7_eco.v", "build/tile/orfs/results/asap7/mcast_tile/base/7_eco.v", "build/checks/cells/asap7_cells.v"]

[[fault]]
name = "top_chain_short"
build = "python3 scripts/netlist_fault.py build/top/orfs/results/asap7/mcast_top/base/7_eco.v build/top/orfs/results/asap7/mcast_top/base/7_eco.v --module mcast_top --chains build/top/orfs/results/asap7/mcast_top/base/scan_chains.tsv --skip-flop 29"
command = "make scan-shift LEVEL=mcast_top THREADS=1"
says = "SCAN mcast_top: FAIL"
needs = ["build/top/orfs/results/asap7/mcast_top/base/7_eco.v", "build/tile/orfs/results/asap7/mcast_tile/base/7_eco.v", "build/checks/cells/asap7_cells.v"]

[[fault]]
name = "top_reset_sync_scanned"
build = "python3 scripts/netlist_fault.py build/top/orfs/results/asap7/mcast_top/base/7_eco.v build/top/orfs/results/asap7/mcast_top/base/7_eco.v --module mcast_top --chains build/top/orfs/results/asap7/mcast_top/base/scan_chains.tsv --scan-reset-sync 29"
command = "make scan-mode THREADS=1"
says = "synchronized reset went to"
needs = ["build/top/orfs/results/asap7/mcast_top/base/7_eco.v", "build/tile/orfs/results/asap7/mcast_tile/base/7_eco.v", "build/checks/cells/asap7_cells.v"]

# The watched synchronizer stage is renamed, so the check cannot find it.
[[fault]]
name = "top_scan_mode_probe_missing"
build = "sed -i 's/u_reset_sync[.]stages[[]5[]]/u_reset_sync.stage_5/g' build/top/orfs/results/asap7/mcast_top/base/7_eco.v"
command = "make scan-mode THREADS=1"
says = "no instance u_reset_sync"
needs = ["build/top/orfs/results/asap7/mcast_top/base/7_eco.v", "build/tile/orfs/results/asap7/mcast_tile/base/7_eco.v", "build/checks/cells/asap7_cells.v"]

[[fault]]
name = "top_bist_stuck_cell"
patch = "tests/faults/bist_stuck_cell.patch"
command = "make bist-netlist BIST_RUNS=clean THREADS=1"
says = "expected 01111111"
needs = ["build/top/orfs/results/asap7/mcast_top/base/7_eco.v", "build/tile/orfs/results/asap7/mcast_tile/base/7_eco.v", "build/checks/cells/asap7_cells.v"]

[[fault]]
name = "top_bist_fault_lost"
patch = "tests/faults/bist_fault_lost.patch"
command = "make bist-netlist BIST_RUNS=u_set0_value1 THREADS=1"
says = "BIST_STATUS 01111111, expected"
needs = ["build/top/orfs/results/asap7/mcast_top/base/7_eco.v", "build/tile/orfs/results/asap7/mcast_tile/base/7_eco.v", "build/checks/cells/asap7_cells.v"]

[[fault]]
name = "top_floorplan_channel"
build = "python3 tests/cases/bad_inputs.py wide-channel build/top/orfs/results/asap7/mcast_top/base/3_place.def build/top/orfs/results/asap7/mcast_top/base/3_place.def --lef build/tile/views/mcast_tile.lef"
command = "make floorplan-figures LEVEL=mcast_top THREADS=1"
says = "channel of 12.00 um before u_tile_5"
needs = ["build/top/orfs/results/asap7/mcast_top/base/3_place.def"]

# Flat timing, the clock report and the path report read the design with its
# parasitics, a few minutes for each clean or faulty run on one thread.
[[fault]]
name = "flat_spef_missing"
build = "rm build/top/orfs/results/asap7/mcast_top/base/7_eco.spef"
command = "make flat-timing FLAT_MODES=func FLAT_CORNERS=slow THREADS=1"
says = "missing input"
needs = ["build/top/orfs/results/asap7/mcast_top/base/7_eco.v", "build/top/orfs/results/asap7/mcast_top/base/7_eco.spef", "build/tile/orfs/results/asap7/mcast_tile/base/7_eco.v", "build/tile/orfs/results/asap7/mcast_tile/base/7_eco.spef"]

[[fault]]
name = "flat_tile_unlinked"
build = "python3 tests/cases/bad_inputs.py unknown-cell build/tile/orfs/results/asap7/mcast_tile/base/7_eco.v build/tile/orfs/results/asap7/mcast_tile/base/7_eco.v"
command = "make flat-timing FLAT_MODES=func FLAT_CORNERS=slow THREADS=1"
says = "is not linked"
needs = ["build/top/orfs/results/asap7/mcast_top/base/7_eco.v", "build/top/orfs/results/asap7/mcast_top/base/7_eco.spef", "build/tile/orfs/results/asap7/mcast_tile/base/7_eco.v", "build/tile/orfs/results/asap7/mcast_tile/base/7_eco.spef"]

[[fault]]
name = "flat_tile_net_unannotated"
build = "python3 tests/cases/bad_inputs.py drop-net build/tile/orfs/results/asap7/mcast_tile/base/7_eco.spef build/tile/orfs/results/asap7/mcast_tile/base/7_eco.spef"
command = "make flat-timing FLAT_MODES=func FLAT_CORNERS=slow THREADS=1"
says = "has loads and no parasitics"
needs = ["build/top/orfs/results/asap7/mcast_top/base/7_eco.v", "build/top/orfs/results/asap7/mcast_top/base/7_eco.spef", "build/tile/orfs/results/asap7/mcast_tile/base/7_eco.v", "build/tile/orfs/results/asap7/mcast_tile/base/7_eco.spef"]

# The case file's own lines, less its first, which sources the constraints
# that they are appended to.
[[fault]]
name = "flat_slow_cells"
build = "tail -n +2 tests/cases/slow_cells.sdc >> constraints/mcast_top_func.sdc"
command = "make flat-timing FLAT_MODES=func FLAT_CORNERS=slow THREADS=1"
says = "flat_timing: FAIL setup slack -"
needs = ["build/top/orfs/results/asap7/mcast_top/base/7_eco.v", "build/top/orfs/results/asap7/mcast_top/base/7_eco.spef", "build/tile/orfs/results/asap7/mcast_tile/base/7_eco.v", "build/tile/orfs/results/asap7/mcast_tile/base/7_eco.spef"]

[[fault]]
name = "clock_tile_netlist_missing"
build = "rm build/tile/orfs/results/asap7/mcast_tile/base/7_eco.v"
command = "make clock-report LEVEL=mcast_top CLOCK_CORNERS=slow THREADS=1"
says = "missing input"
needs = ["build/top/orfs/results/asap7/mcast_top/base/7_eco.v", "build/top/orfs/results/asap7/mcast_top/base/7_eco.spef", "build/tile/orfs/results/asap7/mcast_tile/base/7_eco.v", "build/tile/orfs/results/asap7/mcast_tile/base/7_eco.spef"]

[[fault]]
name = "clock_late_tile"
build = "tail -n +2 tests/cases/late_tile_clock.sdc >> constraints/mcast_top_func.sdc"
command = "make clock-report LEVEL=mcast_top CLOCK_CORNERS=slow THREADS=1"
says = "u_tile_3 flops arrive"
needs = ["build/top/orfs/results/asap7/mcast_top/base/7_eco.v", "build/top/orfs/results/asap7/mcast_top/base/7_eco.spef", "build/tile/orfs/results/asap7/mcast_tile/base/7_eco.v", "build/tile/orfs/results/asap7/mcast_tile/base/7_eco.spef"]

[[fault]]
name = "paths_no_clock"
build = "cp tests/cases/no_clock.sdc constraints/mcast_top_func.sdc"
command = "make worst-paths PATH_MODES=func PATH_CORNERS=slow THREADS=1"
says = "no setup path flop_to_flop"
needs = ["build/top/orfs/results/asap7/mcast_top/base/7_eco.v", "build/top/orfs/results/asap7/mcast_top/base/7_eco.spef", "build/tile/views/mcast_tile_SS.lib"]
