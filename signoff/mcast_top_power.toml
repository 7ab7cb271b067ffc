include = "signoff/mcast_top.limits.toml"
design = "designs/mcast_top_eco.json"
patience = 4

[files]
synth = "build/eco/top/synth/mcast_top.v"
def = "build/top/orfs/results/asap7/mcast_top/base/10_power.def"
gds = "build/top/orfs/results/asap7/mcast_top/base/10_power.gds"

# FROZEN LAYOUT
# Release 1.4's final database is the start. Placement is left out, because a
# resized cell is legalized again and may move, and a removed buffer leaves its
# place. The power stage itself stops if a cell that it did not change has
# moved.
[frozen]
start = "build/top/orfs/results/asap7/mcast_top/base/9_eco.def"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]
reason = "the power stage recovers power on release 1.4's routed top by resizing, threshold swaps and buffer removal only, which keeps its logic, ports, pin shapes, outline and clock tree"

# POWER GOALS
# The top's figure is its own cells plus each macro: the tiles at their own
# runs' power and each SRAM at its Liberty power plus the limits' macro_mw.
# From run v1.4's top report, macro_power_mw 64.8710 less eight tiles at
# 4.7536 (run v1.4's tile) leaves 26.8418 mW for the six SRAMs. Their rows in
# the power table give 15.2418 mW, and macro_mw adds 4 x 2.5 + 2 x 0.8 =
# 11.6 mW, which agrees. The own cells are power_mw 88.5640 less
# macro_power_mw, 23.6930 mW. The goal is
#   8 x 4.51 + 26.8418 + 0.95 x 23.6930 = 36.08 + 26.8418 + 22.5084 = 85.4302,
# rounded up to 85.45 mW.
# The tiles enter only through the levels check, from the tile's own power
# run, so this figure stands only in a run whose levels check passes, and a
# release run needs every check to pass.
[[goal]]
figure = "power_mw"
max = 85.45

# Worst setup slack at least 25 ps and worst hold slack at least 10 ps over
# every mode and corner. Run v1.4 gave the top 38.3 ps (at SS) and
# 14.5 ps (at FF).
[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# RATE GOALS
# Back-to-back tiles in the bench's back_to_back run, each rounded down to the
# whole percent that the bench prints. Tiles run at 2N / max(2N, N + 4), so at
# one group a cycle from four groups up, and since release 1.2 so do tiles that
# end in a tail flit when the next tile's first packet is sparse. A stream of
# tail-ending tiles each followed by a dense first packet stays at
# 2N / max(2N + 2, N + 4), because the link carries one flit a cycle. The
# bench measures the alternating stream below, 2N / max(2N + 1, N + 4). The
# drain overhead goal stands in the locked limits.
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
min = 100

[[goal]]
figure = "bench_back_to_back_tail_rate_16_pct"
min = 100

[[goal]]
figure = "bench_back_to_back_tail_rate_64_pct"
min = 100

# Tail-ending tiles of 14-byte packets whose every other tile starts with a
# dense packet wait at one switch of each pair, 2N / max(2N + 1, N + 4).
# Tail-ending tiles of four groups alternating with one-group tiles run at
# (N + 1) / max(2N, N + 4), since the longer tile's round trip hides the idle
# cycle before the one-group tile.
[[goal]]
figure = "bench_back_to_back_tail_dense_rate_4_pct"
min = 88

[[goal]]
figure = "bench_back_to_back_tail_dense_rate_16_pct"
min = 96

[[goal]]
figure = "bench_back_to_back_tail_single_rate_pct"
min = 62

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
# The tile's own run judges the power stage's GDS, of which the hand-off copy
# differs only in its time stamps. The levels check takes the tile's power run
# from its report and holds it to this GDS. It does not compare that run's RTL
# with the patched copy that this design names, so the tile's power run must
# be made on the same build/eco/src.
[[macro]]
name = "mcast_tile"
report = "build/signoff/mcast_tile_power/report.json"
lef = "build/tile/views_power/mcast_tile.lef"
gds = "build/tile/orfs/results/asap7/mcast_tile/base/10_power.gds"
lib = { slow = "build/tile/views_power/mcast_tile_SS.lib", typical = "build/tile/views_power/mcast_tile_TT.lib", fast = "build/tile/views_power/mcast_tile_FF.lib" }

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
# Committed copies in views/power/
[[rebuilt]]
committed = "views/power/mcast_top/mcast_top.lef"
built = "build/top/views_power/mcast_top.lef"

[[rebuilt]]
committed = "views/power/mcast_top/mcast_top_*.lib"
built = "build/top/views_power/mcast_top_*.lib"

[[rebuilt]]
committed = "views/power/mcast_top/mcast_top_*.sdc"
built = "build/top/views_power/mcast_top_*.sdc"

[[rebuilt]]
committed = "views/power/mcast_top/mcast_top_chains.txt"
built = "build/top/views_power/mcast_top_chains.txt"

# The production test's coverage summary and STIL excerpt of the power
# netlists (make test-power)
[[rebuilt]]
committed = "views/power/mcast_top/mcast_top_test_summary.txt"
built = "build/top/views_power/test/mcast_top_test_summary.txt"

[[rebuilt]]
committed = "views/power/mcast_top/mcast_top_stil_excerpt.stil"
built = "build/top/views_power/test/mcast_top_stil_excerpt.stil"

# OWN CHECKS ON PLANTED FAULTS
# Each build damages the copy's final results or constraints, and the check's
# own make target must then fail with its message. The commands run on one
# thread each, since several faults run side by side.
[[fault]]
name = "top_act_ready_unreset"
build = "python3 scripts/netlist_fault.py build/top/orfs/results/asap7/mcast_top/base/10_power.v build/top/orfs/results/asap7/mcast_top/base/10_power.v --module mcast_top --unreset act_ready"
command = "make reset-xsim LEVEL=mcast_top THREADS=1 FINAL_STAGE=10_power"
says = "unknown port control"
needs = ["build/top/orfs/results/asap7/mcast_top/base/10_power.v", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/checks/cells/asap7_cells.v"]

[[fault]]
name = "top_bvalid_unreset"
build = "python3 scripts/netlist_fault.py build/top/orfs/results/asap7/mcast_top/base/10_power.v build/top/orfs/results/asap7/mcast_top/base/10_power.v --module mcast_top --unreset s_axi_bvalid"
command = "make reset-xsim LEVEL=mcast_top THREADS=1 FINAL_STAGE=10_power"
says = "unknown AXI control"
needs = ["build/top/orfs/results/asap7/mcast_top/base/10_power.v", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/checks/cells/asap7_cells.v"]

[[fault]]
name = "top_chain_short"
build = "python3 scripts/netlist_fault.py build/top/orfs/results/asap7/mcast_top/base/10_power.v build/top/orfs/results/asap7/mcast_top/base/10_power.v --module mcast_top --chains build/top/orfs/results/asap7/mcast_top/base/scan_chains.tsv --skip-flop 29"
command = "make scan-shift LEVEL=mcast_top THREADS=1 FINAL_STAGE=10_power"
says = "SCAN mcast_top: FAIL"
needs = ["build/top/orfs/results/asap7/mcast_top/base/10_power.v", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/checks/cells/asap7_cells.v"]

[[fault]]
name = "top_reset_sync_scanned"
build = "python3 scripts/netlist_fault.py build/top/orfs/results/asap7/mcast_top/base/10_power.v build/top/orfs/results/asap7/mcast_top/base/10_power.v --module mcast_top --chains build/top/orfs/results/asap7/mcast_top/base/scan_chains.tsv --scan-reset-sync 29"
command = "make scan-mode THREADS=1 FINAL_STAGE=10_power"
says = "synchronized reset went to"
needs = ["build/top/orfs/results/asap7/mcast_top/base/10_power.v", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/checks/cells/asap7_cells.v"]

# The watched synchronizer stage is renamed, so the check cannot find it.
[[fault]]
name = "top_scan_mode_probe_missing"
build = "sed -i 's/u_reset_sync[.]stages[[]5[]]/u_reset_sync.stage_5/g' build/top/orfs/results/asap7/mcast_top/base/10_power.v"
command = "make scan-mode THREADS=1 FINAL_STAGE=10_power"
says = "no instance u_reset_sync"
needs = ["build/top/orfs/results/asap7/mcast_top/base/10_power.v", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/checks/cells/asap7_cells.v"]

[[fault]]
name = "top_bist_stuck_cell"
patch = "tests/faults/bist_stuck_cell.patch"
command = "make bist-netlist BIST_RUNS=clean THREADS=1 FINAL_STAGE=10_power"
says = "expected 01111111"
needs = ["build/top/orfs/results/asap7/mcast_top/base/10_power.v", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/checks/cells/asap7_cells.v"]

[[fault]]
name = "top_bist_fault_lost"
patch = "tests/faults/bist_fault_lost.patch"
command = "make bist-netlist BIST_RUNS=u_set0_value1 THREADS=1 FINAL_STAGE=10_power"
says = "BIST_STATUS 01111111, expected"
needs = ["build/top/orfs/results/asap7/mcast_top/base/10_power.v", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/checks/cells/asap7_cells.v"]

[[fault]]
name = "top_floorplan_channel"
build = "python3 tests/cases/bad_inputs.py wide-channel build/top/orfs/results/asap7/mcast_top/base/3_place.def build/top/orfs/results/asap7/mcast_top/base/3_place.def --lef build/tile/views_power/mcast_tile.lef"
command = "make floorplan-figures LEVEL=mcast_top THREADS=1 CHECK_TILE_LEF=build/tile/views_power/mcast_tile.lef"
says = "channel of 12.00 um before u_tile_5"
needs = ["build/top/orfs/results/asap7/mcast_top/base/3_place.def", "build/tile/views_power/mcast_tile.lef"]

# Flat timing, the clock report and the path report read the design with its
# parasitics, a few minutes for each clean or faulty run on one thread.
[[fault]]
name = "flat_spef_missing"
build = "rm build/top/orfs/results/asap7/mcast_top/base/10_power.spef"
command = "make flat-timing FLAT_MODES=func FLAT_CORNERS=slow THREADS=1 FINAL_STAGE=10_power"
says = "missing input"
needs = ["build/top/orfs/results/asap7/mcast_top/base/10_power.v", "build/top/orfs/results/asap7/mcast_top/base/10_power.spef", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.spef"]

[[fault]]
name = "flat_tile_unlinked"
build = "python3 tests/cases/bad_inputs.py unknown-cell build/tile/orfs/results/asap7/mcast_tile/base/10_power.v build/tile/orfs/results/asap7/mcast_tile/base/10_power.v"
command = "make flat-timing FLAT_MODES=func FLAT_CORNERS=slow THREADS=1 FINAL_STAGE=10_power"
says = "is not linked"
needs = ["build/top/orfs/results/asap7/mcast_top/base/10_power.v", "build/top/orfs/results/asap7/mcast_top/base/10_power.spef", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.spef"]

[[fault]]
name = "flat_tile_net_unannotated"
build = "python3 tests/cases/bad_inputs.py drop-net build/tile/orfs/results/asap7/mcast_tile/base/10_power.spef build/tile/orfs/results/asap7/mcast_tile/base/10_power.spef"
command = "make flat-timing FLAT_MODES=func FLAT_CORNERS=slow THREADS=1 FINAL_STAGE=10_power"
says = "has loads and no parasitics"
needs = ["build/top/orfs/results/asap7/mcast_top/base/10_power.v", "build/top/orfs/results/asap7/mcast_top/base/10_power.spef", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.spef"]

# The case file's own lines, less its first, which sources the constraints
# that they are appended to.
[[fault]]
name = "flat_slow_cells"
build = "tail -n +2 tests/cases/slow_cells.sdc >> constraints/mcast_top_func.sdc"
command = "make flat-timing FLAT_MODES=func FLAT_CORNERS=slow THREADS=1 FINAL_STAGE=10_power"
says = "flat_timing: FAIL setup slack -"
needs = ["build/top/orfs/results/asap7/mcast_top/base/10_power.v", "build/top/orfs/results/asap7/mcast_top/base/10_power.spef", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.spef"]

[[fault]]
name = "clock_tile_netlist_missing"
build = "rm build/tile/orfs/results/asap7/mcast_tile/base/10_power.v"
command = "make clock-report LEVEL=mcast_top CLOCK_CORNERS=slow THREADS=1 FINAL_STAGE=10_power CHECK_TILE_LEF=build/tile/views_power/mcast_tile.lef"
says = "missing input"
needs = ["build/top/orfs/results/asap7/mcast_top/base/10_power.v", "build/top/orfs/results/asap7/mcast_top/base/10_power.spef", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.spef"]

[[fault]]
name = "clock_late_tile"
build = "tail -n +2 tests/cases/late_tile_clock.sdc >> constraints/mcast_top_func.sdc"
command = "make clock-report LEVEL=mcast_top CLOCK_CORNERS=slow THREADS=1 FINAL_STAGE=10_power CHECK_TILE_LEF=build/tile/views_power/mcast_tile.lef"
says = "u_tile_3 flops arrive"
needs = ["build/top/orfs/results/asap7/mcast_top/base/10_power.v", "build/top/orfs/results/asap7/mcast_top/base/10_power.spef", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.spef"]

[[fault]]
name = "paths_no_clock"
build = "cp tests/cases/no_clock.sdc constraints/mcast_top_func.sdc"
command = "make worst-paths PATH_MODES=func PATH_CORNERS=slow THREADS=1 FINAL_STAGE=10_power PATH_TILE_VIEWS=build/tile/views_power"
says = "no setup path flop_to_flop"
needs = ["build/top/orfs/results/asap7/mcast_top/base/10_power.v", "build/top/orfs/results/asap7/mcast_top/base/10_power.spef", "build/tile/views_power/mcast_tile_SS.lib"]

# PLANTED BENCH FAULTS
# Each patch goes on the patched copy of the RTL in the build folder. The
# aligner's fault is judged here, since only the top's bench runs
# back_to_back.
[[fault]]
name = "eco_aligner_take_any"
patch = "tests/faults/eco_aligner_take_any.patch"
fails = "bench:run/test=back_to_back"

[[fault]]
name = "eco_reader_never_idle"
patch = "tests/faults/eco_reader_never_idle.patch"
fails = "bench:run/test=back_to_back"

# PRODUCTION TEST
# Each build damages the copy's patterns, chain definitions or netlist. The
# pattern simulation then runs the first patterns only, from the setup. The
# test steps run through test-power-step, which points them at 10_power,
# views_power and the power release's test folders.
[[fault]]
name = "test_expected_bit_flipped"
build = "python3 tests/cases/test_faults.py flip-expected build/atpg_power/mcast_top/patterns.txt --pattern 0"
command = "make test-power-step STEP='pattern-sim PATTERN_FIRST=0 PATTERN_COUNT=1 SHARDS=1 PSIM_JOBS=1'"
says = "pattern-sim mcast_top: FAIL"
needs = ["build/atpg_power/mcast_top/patterns.txt", "build/top/orfs/results/asap7/mcast_top/base/10_power.v", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/top/views_power/mcast_top_chains.txt", "build/tile/views_power/mcast_tile_chains.txt"]

[[fault]]
name = "test_chain_line_swapped"
build = "python3 tests/cases/test_faults.py swap-chain-line build/top/views_power/mcast_top_chains.txt"
command = "make test-power-step STEP='atpg-check LEVEL=mcast_top ATPG_THREADS=1'"
says = "the netlist reaches"
needs = ["build/top/orfs/results/asap7/mcast_top/base/10_power.v", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/top/views_power/mcast_top_chains.txt", "build/tile/views_power/mcast_tile_chains.txt", "build/psim_power/test_setup.tsv"]

# The first stuck-at fault of the injected sample at a top cell whose
# detecting pattern is among the first 100 goes into the top netlist.
[[fault]]
name = "test_sampled_stuck_at"
build = "python3 tests/cases/test_faults.py plant-sample-fault build/atpg_power/mcast_top/sample.tsv --patterns build/atpg_power/mcast_top/patterns.txt --netlist build/top/orfs/results/asap7/mcast_top/base/10_power.v --tile-netlist build/tile/orfs/results/asap7/mcast_tile/base/10_power.v --models build/psim_power/cells/asap7_cells.v tb/fakeram_256x128.sv tb/fakeram7_256x32.sv --limit 100"
command = "make test-power-step STEP='pattern-sim PATTERN_FIRST=0 PATTERN_COUNT=100 SHARDS=1 PSIM_JOBS=1'"
says = "pattern-sim mcast_top: FAIL"
needs = ["build/atpg_power/mcast_top/patterns.txt", "build/atpg_power/mcast_top/sample.tsv", "build/psim_power/cells/asap7_cells.v", "build/top/orfs/results/asap7/mcast_top/base/10_power.v", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/top/views_power/mcast_top_chains.txt", "build/tile/views_power/mcast_tile_chains.txt"]

# Memory patterns: the copy keeps ten patterns of one kind. Macros that OR the
# write into the old word, and macros whose write enable never acts, must each
# give mismatches against the ATPG's expected values.
[[fault]]
name = "test_memory_or_model"
build = "python3 tests/cases/test_faults.py keep-kind build/atpg_power/mcast_top/patterns.txt --kind memory --count 10"
command = "make test-power-step STEP='pattern-sim PATTERN_FIRST=0 PATTERN_COUNT=10 SHARDS=1 PSIM_JOBS=1 PSIM_MACRO_MODEL=or'"
says = "pattern-sim mcast_top: FAIL"
needs = ["build/atpg_power/mcast_top/patterns.txt", "build/top/orfs/results/asap7/mcast_top/base/10_power.v", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/top/views_power/mcast_top_chains.txt", "build/tile/views_power/mcast_tile_chains.txt"]

[[fault]]
name = "test_memory_write_broken"
build = "python3 tests/cases/test_faults.py keep-kind build/atpg_power/mcast_top/patterns.txt --kind memory_transition --count 10"
command = "make test-power-step STEP='pattern-sim PATTERN_FIRST=0 PATTERN_COUNT=10 SHARDS=1 PSIM_JOBS=1 PSIM_DEFINES=-DMACRO_WRITE_BROKEN'"
says = "pattern-sim mcast_top: FAIL"
needs = ["build/atpg_power/mcast_top/patterns.txt", "build/top/orfs/results/asap7/mcast_top/base/10_power.v", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/top/views_power/mcast_top_chains.txt", "build/tile/views_power/mcast_tile_chains.txt"]

# A clock-network fault of the sample, injected as a missed capture pulse,
# with one of its predicted fails left out.
[[fault]]
name = "test_clock_fault_fail_dropped"
build = "python3 tests/cases/test_faults.py drop-clock-fail build/atpg_power/mcast_top/sample.tsv"
command = "make test-power-step STEP='fault-sample FAULT_JOBS=1 FAULT_MINIMUM=0,0,0,0,0'"
says = "fault-sample mcast_top: FAIL"
needs = ["build/atpg_power/mcast_top/patterns.txt", "build/atpg_power/mcast_top/sample.tsv", "build/psim_power/cells/asap7_cells.v", "build/top/orfs/results/asap7/mcast_top/base/10_power.v", "build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/top/orfs/results/asap7/mcast_top/base/scan_chains.tsv", "build/tile/orfs/results/asap7/mcast_tile/base/scan_chains.tsv", "build/top/views_power/mcast_top_chains.txt", "build/tile/views_power/mcast_tile_chains.txt"]
