include = "signoff/mcast_tile.limits.toml"
design = "designs/mcast_tile_eco.json"

[files]
synth = "build/eco/tile/synth/mcast_tile.v"
def = "build/tile/orfs/results/asap7/mcast_tile/base/10_power.def"
gds = "build/tile/orfs/results/asap7/mcast_tile/base/10_power.gds"

# FROZEN LAYOUT
# Release 1.4's final database is the start. Placement is left out, because a
# resized cell is legalized again and may move, and a removed buffer leaves its
# place. The power stage itself stops if a cell that it did not change has
# moved.
[frozen]
start = "build/tile/orfs/results/asap7/mcast_tile/base/9_eco.def"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]
reason = "the power stage recovers power on release 1.4's routed tile by resizing, threshold swaps and buffer removal only, which keeps its logic, ports, pin shapes, outline and clock tree"

# POWER GOALS
# Run v1.4 gave the tile 4.7536 mW on the workload, and 5% below is 4.516 mW,
# taken down to 4.51 mW.
[[goal]]
figure = "power_mw"
max = 4.51

# Worst setup slack at least 25 ps and worst hold slack at least 10 ps over
# every mode and corner. Run v1.4 gave the tile 29.6 ps (at SS) and
# 14.5 ps (at FF).
[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.010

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

# POWER
# The tile is fed over its M6 supply pins. Its activity is u_tile_0's in the
# top bench's workload run, so it takes the top's peak load window, derived in
# signoff/mcast_top_power.toml.
[power]
mode = "func"
workload = "test=workload"
from_ns = 586.585
to_ns = 2915.275

# HAND-OFF VIEWS
# Committed copies in views/power/
[[rebuilt]]
committed = "views/power/mcast_tile/mcast_tile.lef"
built = "build/tile/views_power/mcast_tile.lef"

[[rebuilt]]
committed = "views/power/mcast_tile/mcast_tile_*.lib"
built = "build/tile/views_power/mcast_tile_*.lib"

[[rebuilt]]
committed = "views/power/mcast_tile/mcast_tile_*.sdc"
built = "build/tile/views_power/mcast_tile_*.sdc"

[[rebuilt]]
committed = "views/power/mcast_tile/mcast_tile_chains.txt"
built = "build/tile/views_power/mcast_tile_chains.txt"

# OWN CHECKS ON PLANTED FAULTS
# Each build damages the copy's final results, and the check's own make target
# must then fail with its message. FINAL_STAGE=10_power points the checks at the
# power stage's results. The commands run on one thread each, since several
# faults run side by side.
[[fault]]
name = "tile_slvt_over"
build = "python3 tests/cases/bad_inputs.py slvt-over build/tile/orfs/results/asap7/mcast_tile/base/10_power.v build/tile/orfs/results/asap7/mcast_tile/base/10_power.v"
command = "make vt-share LEVEL=mcast_tile FINAL_STAGE=10_power"
says = "is over 32%"
needs = ["build/tile/orfs/results/asap7/mcast_tile/base/10_power.v"]

[[fault]]
name = "tile_unknown_cell"
build = "python3 tests/cases/bad_inputs.py unknown-cell build/tile/orfs/results/asap7/mcast_tile/base/10_power.v build/tile/orfs/results/asap7/mcast_tile/base/10_power.v"
command = "make vt-share LEVEL=mcast_tile FINAL_STAGE=10_power"
says = "is neither an ASAP7 cell nor a listed macro"
needs = ["build/tile/orfs/results/asap7/mcast_tile/base/10_power.v"]

[[fault]]
name = "tile_netlist_missing_vt"
build = "rm build/tile/orfs/results/asap7/mcast_tile/base/10_power.v"
command = "make vt-share LEVEL=mcast_tile FINAL_STAGE=10_power"
says = "cannot read"
needs = ["build/tile/orfs/results/asap7/mcast_tile/base/10_power.v"]

# One cell more in SLVT than release 1.4's netlist holds
[[fault]]
name = "tile_slvt_count_up"
build = "python3 tests/cases/bad_inputs.py slvt-above build/tile/orfs/results/asap7/mcast_tile/base/10_power.v build/tile/orfs/results/asap7/mcast_tile/base/10_power.v --reference build/tile/orfs/results/asap7/mcast_tile/base/9_eco.v"
command = "make vt-count LEVEL=mcast_tile FINAL_STAGE=10_power"
says = "more SLVT cells than"
needs = ["build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/tile/orfs/results/asap7/mcast_tile/base/9_eco.v"]

[[fault]]
name = "tile_netlist_missing_sim"
build = "rm build/tile/orfs/results/asap7/mcast_tile/base/10_power.v"
command = "make reset-xsim LEVEL=mcast_tile FINAL_STAGE=10_power THREADS=1"
says = "no netlist"
needs = ["build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/checks/cells/asap7_cells.v"]

[[fault]]
name = "tile_netlist_unreadable"
build = "cp tests/cases/checks_broken_netlist.v build/tile/orfs/results/asap7/mcast_tile/base/10_power.v"
command = "make reset-xsim LEVEL=mcast_tile FINAL_STAGE=10_power THREADS=1"
says = "FAIL, exit 1"
needs = ["build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/checks/cells/asap7_cells.v"]

[[fault]]
name = "tile_link_ready_unreset"
build = "python3 scripts/netlist_fault.py build/tile/orfs/results/asap7/mcast_tile/base/10_power.v build/tile/orfs/results/asap7/mcast_tile/base/10_power.v --module mcast_tile --unreset 'link_ready[0]'"
command = "make reset-xsim LEVEL=mcast_tile FINAL_STAGE=10_power THREADS=1"
says = "unknown control output"
needs = ["build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/checks/cells/asap7_cells.v"]

[[fault]]
name = "tile_chain_short"
build = "python3 scripts/netlist_fault.py build/tile/orfs/results/asap7/mcast_tile/base/10_power.v build/tile/orfs/results/asap7/mcast_tile/base/10_power.v --module mcast_tile --chains build/tile/orfs/results/asap7/mcast_tile/base/scan_chains.tsv --skip-flop 2"
command = "make scan-shift LEVEL=mcast_tile FINAL_STAGE=10_power THREADS=1"
says = "SCAN mcast_tile: FAIL"
needs = ["build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/checks/cells/asap7_cells.v"]

[[fault]]
name = "tile_chain_file_missing"
build = "rm build/tile/orfs/results/asap7/mcast_tile/base/scan_chains.tsv"
command = "make scan-shift LEVEL=mcast_tile FINAL_STAGE=10_power THREADS=1"
says = "no chain definition file"
needs = ["build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/checks/cells/asap7_cells.v"]

[[fault]]
name = "tile_chain_line_garbled"
build = "cp tests/cases/checks_garbled_chains.tsv build/tile/orfs/results/asap7/mcast_tile/base/scan_chains.tsv"
command = "make scan-shift LEVEL=mcast_tile FINAL_STAGE=10_power THREADS=1"
says = "cannot read"
needs = ["build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/checks/cells/asap7_cells.v"]

# The layout check runs on the placed DEF as it is, and -o keeps make from
# starting the flow for it.
[[fault]]
name = "tile_layout_flop_unchained"
build = "sed -i '101d' build/tile/orfs/results/asap7/mcast_tile/base/scan_chains.tsv"
command = "make check-layout LEVEL=mcast_tile -o placed-def THREADS=1"
says = "is in no chain"
needs = ["build/tile/orfs/results/asap7/mcast_tile/base/3_place.def"]

[[fault]]
name = "tile_floorplan_utilization"
build = "python3 tests/cases/bad_inputs.py fewer-rows build/tile/orfs/results/asap7/mcast_tile/base/3_place.def build/tile/orfs/results/asap7/mcast_tile/base/3_place.def"
command = "make floorplan-figures LEVEL=mcast_tile THREADS=1"
says = "over 58.0%"
needs = ["build/tile/orfs/results/asap7/mcast_tile/base/3_place.def"]

# The planted aligner that takes any packet beside a tail flit is declared
# in the top's configuration, whose bench runs back_to_back.

# PRODUCTION TEST
# The ATPG's quick check reads the netlist, the cell functions and the chain
# definitions, and must stop on a cell that no Liberty file defines. The test
# steps of the power release run through test-power-step, which points them at
# 10_power, views_power and the power release's test folders.
[[fault]]
name = "test_atpg_unknown_cell"
build = "python3 tests/cases/bad_inputs.py unknown-cell build/tile/orfs/results/asap7/mcast_tile/base/10_power.v build/tile/orfs/results/asap7/mcast_tile/base/10_power.v"
command = "make test-power-step STEP='atpg-check LEVEL=mcast_tile ATPG_THREADS=1'"
says = "unknown cell"
needs = ["build/tile/orfs/results/asap7/mcast_tile/base/10_power.v", "build/tile/views_power/mcast_tile_chains.txt"]
