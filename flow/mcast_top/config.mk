export DESIGN_NAME = mcast_top
export DESIGN_NICKNAME = mcast_top
export PLATFORM = asap7

TOP_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
TOP_BUILD ?= $(PROJECT_DIR)/build/top

# TILE VIEWS
# Each of the tile's own views replaces the provisional one as soon as it exists.
TILE_VIEWS ?= $(PROJECT_DIR)/build/tile/views
PROVISIONAL_VIEWS = $(TOP_BUILD)/provisional
TILE_LEF ?= $(firstword $(wildcard $(TILE_VIEWS)/mcast_tile.lef) $(PROVISIONAL_VIEWS)/mcast_tile.lef)
TILE_LIB_SLOW ?= $(firstword $(wildcard $(TILE_VIEWS)/mcast_tile_SS.lib) $(PROVISIONAL_VIEWS)/mcast_tile_ss.lib)
TILE_LIB_FAST ?= $(firstword $(wildcard $(TILE_VIEWS)/mcast_tile_FF.lib) $(PROVISIONAL_VIEWS)/mcast_tile_ff.lib)
TILE_GDS ?= $(firstword $(wildcard $(TILE_VIEWS)/mcast_tile.gds $(PROJECT_DIR)/build/tile/orfs/results/asap7/mcast_tile/base/6_final.gds))

export ADDITIONAL_LEFS = $(TILE_LEF) \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_GDS = $(TILE_GDS)
# The SRAMs have no layout in the kit, and the tile none until it is routed.
export GDS_ALLOW_EMPTY = fakeram.*$(if $(TILE_GDS),,|mcast_tile)

# CORNERS
# SS for setup, FF for hold. The SRAMs have a typical view only, which both corners take.
export CORNER = WC
export CORNERS = slow fast
export ASAP7_USE_VT = RVT LVT SLVT
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW) \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# SYNTHESIS
export SYNTH_NETLIST_FILES ?= $(TOP_BUILD)/synth/mcast_top.v
export SDC_FILE = $(PROJECT_DIR)/constraints/mcast_top.sdc

# FLOORPLAN
# Eight tiles and seven channels make the width. With the SRAMs turned into
# one row the height is a fifth of it; standing upright they add their own
# height, a band for the tree above them and one for the writer below. The
# link buffers have a band of their own above the tiles.
SRAM_ROW ?= upright
export SRAM_ROW
TILE_WIDTH := $(shell awk '$$1 == "SIZE" {print $$2; exit}' $(TILE_LEF) 2>/dev/null)
TILE_HEIGHT := $(shell awk '$$1 == "SIZE" {print $$4; exit}' $(TILE_LEF) 2>/dev/null)
SRAM_HEIGHT := $(shell awk '$$1 == "SIZE" {print $$4; exit}' $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef)
TILE_CHANNEL = 6.48
CORE_MARGIN = 1.08
export TREE_BAND = 10.8
WRITER_BAND ?= 6.48
# Half a channel and more, so that no row is left between two tiles.
export MACRO_ROWS_HALO_X = 3.30
# Farther than the macro grids' halo, so the first rail beside a macro still
# meets a strap.
export MACRO_ROWS_HALO_Y = 1.35
# A tile's 312 link buffers, 0.27 um wide, fill 84 um of row under its
# 67.23 um edge at a mean pin pitch of 0.21 um, so they need at least two rows.
# The tap step drops an area of fewer than four rows, so the band has four
# above the rows that the row halo clears over the tiles.
export LINK_BAND_ROWS = 4
export LINK_BAND := $(shell awk 'BEGIN {printf "%.2f", (int($(MACRO_ROWS_HALO_Y) / 0.27 + 0.999) + $(LINK_BAND_ROWS)) * 0.27}')
DIE_WIDTH := $(shell awk 'BEGIN {w = 8 * $(TILE_WIDTH) + 7 * $(TILE_CHANNEL) + 2 * $(CORE_MARGIN); printf "%.3f", int(w / 0.054 + 0.999) * 0.054}')
ifeq ($(SRAM_ROW),turned)
DIE_HEIGHT := $(shell awk 'BEGIN {printf "%.3f", int($(DIE_WIDTH) / 5 / 0.27) * 0.27}')
else
DIE_HEIGHT := $(shell awk 'BEGIN {h = 2 * $(CORE_MARGIN) + $(LINK_BAND) + $(TILE_HEIGHT) + $(TREE_BAND) + $(SRAM_HEIGHT) + $(WRITER_BAND); printf "%.3f", int(h / 0.27 + 0.999) * 0.27}')
endif
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) \
                   $(shell awk 'BEGIN {printf "%.3f %.3f", $(DIE_WIDTH) - $(CORE_MARGIN), $(DIE_HEIGHT) - $(CORE_MARGIN)}')
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/post_macro_place.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/link_buffers.tcl
# The smallest buffer the flow may use drives a link port's 5 fF well inside
# the 150 ps that the tile's link budget leaves the top.
export LINK_BUFFER_CELL = BUFx2_ASAP7_75t_R
# The macro placer's halo becomes a soft blockage around every macro even
# when the macros are placed by script, so it is kept to the row halo.
export MACRO_PLACE_HALO = 1.08 1.08
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M7

# SCAN
# The TAP, the test control register, the reset synchronizer and the
# synchronizers around the TAP stay out of the chains.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 48
export SCAN_ENABLE = scan_en
export SCAN_EXCLUDE = u_reset_sync.* u_test.u_tap.* u_test.u_test_ctrl.* u_test.u_sync_* u_test.g_sync_pass*
export SCAN_NO_CHAIN_END =

# PLACEMENT
export PLACE_DENSITY = 0.52
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export LEVEL_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R
# Port registers must sit within 30 ps of the mean arrival, so the tree may not
# spend skew on data paths.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew 25
export HOLD_SLACK_MARGIN = 10
# The ECO's rerouting moved the longest scan_out routes by up to 20 ps in the
# flow's timing, so the repairs leave that much setup margin.
export SETUP_SLACK_MARGIN = 20
export TILE_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_R

# ROUTING
export MIN_ROUTING_LAYER = M2

# FINISH
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
