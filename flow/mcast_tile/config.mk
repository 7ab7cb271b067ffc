MCAST_HOME := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TILE_FLOW := $(MCAST_HOME)/flow/mcast_tile
COMMON_FLOW := $(MCAST_HOME)/flow/common

# DESIGN
export DESIGN_NAME = mcast_tile
export DESIGN_NICKNAME = mcast_tile
export PLATFORM = asap7
export SDC_FILE = $(MCAST_HOME)/constraints/mcast_tile.sdc
export LEVEL_SDC = $(SDC_FILE)
export FLOW_SCAN_EN_FREE = 1

# LIBRARIES
# The first Vt gives the flops and the clock buffers.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
# Core side from the placed scan netlist, grown by the 4.8% that the tree and
# hold buffers added in run release-3, at 58%. The margin holds the pins.
export TILE_CORE_SIDE = 65.61
export TILE_MARGIN = 0.81
export DIE_AREA := 0 0 $(shell echo "$(TILE_CORE_SIDE) + 2 * $(TILE_MARGIN)" | bc) $(shell echo "$(TILE_CORE_SIDE) + 2 * $(TILE_MARGIN)" | bc)
export CORE_AREA := $(TILE_MARGIN) $(TILE_MARGIN) $(shell echo "$(TILE_CORE_SIDE) + $(TILE_MARGIN)" | bc) $(shell echo "$(TILE_CORE_SIDE) + $(TILE_MARGIN)" | bc)
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export TAPCELL_TCL = $(COMMON_FLOW)/tapcell.tcl
export TAP_DISTANCE = 25

# POWER GRID
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export STRAP_PITCH = 5.4
export STRAP_OFFSET = 2.7
export M5_STRAP_WIDTH = 0.12
export M5_STRAP_SPACING = 0.072

# SCAN
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAINS := $(shell sed -nE 's/.*localparam int TILE_CHAINS = ([0-9]+);.*/\1/p' $(MCAST_HOME)/rtl/mcast_pkg.sv)
export SCAN_ENABLE = scan_en
export SCAN_EXCLUDE =
export SCAN_NO_CHAIN_END =

# PLACEMENT
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
export PRE_CTS_TCL = $(COMMON_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
