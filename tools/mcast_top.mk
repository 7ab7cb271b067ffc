# TOP LEVEL
# make top runs the top through the layout flow with LEVEL=mcast_top; the
# generic rules in tools.mk do the work.
TOP_DIR = $(abspath $(BUILD))/top
TOP_FLOW = flow/mcast_top

.PHONY: top top-synth top-place top-route top-final
top: top-final
top-synth top-place top-route top-final: top-provisional
	$(MAKE) --no-print-directory LEVEL=mcast_top $(patsubst top-%,%,$(patsubst top-final,finish,$@))

# PROVISIONAL TILE VIEWS
# Until the tile's own views exist in build/tile/views, the top is laid out
# against a stand-in of the planned square made from the tile's ports.
TILE_VIEWS_REAL = $(abspath $(BUILD))/tile/views/mcast_tile.lef
PROVISIONAL_DIR = $(TOP_DIR)/provisional

.PHONY: top-provisional
top-provisional: $(PROVISIONAL_DIR)/mcast_tile.lef

TILE_RTL = rtl/mcast_pkg.sv rtl/mcast_clock_gate.sv $(sort $(wildcard rtl/mcast_tile_*.sv)) rtl/mcast_tile.sv

$(PROVISIONAL_DIR)/mcast_tile.lef: $(TILE_RTL) $(TOP_FLOW)/provisional_tile.tcl
	mkdir -p $(PROVISIONAL_DIR)
	echo "module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule" > $(PROVISIONAL_DIR)/icg_stub.v
	yosys -q -p "read_slang $(abspath $(TILE_RTL)) $(PROVISIONAL_DIR)/icg_stub.v --top mcast_tile; \
		hierarchy -top mcast_tile; write_json $(PROVISIONAL_DIR)/ports.json"
	tclsh $(TOP_FLOW)/provisional_tile.tcl $(PROVISIONAL_DIR)/ports.json $(PROVISIONAL_DIR)

ifeq ($(LEVEL),mcast_top)

LEVEL_EXTRA_LEFS = $(firstword $(wildcard $(TILE_VIEWS_REAL)) $(PROVISIONAL_DIR)/mcast_tile.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
LEVEL_VIEW_MACRO_LIBS = $(abspath $(BUILD))/tile/views/mcast_tile_@CORNER@.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

TOP_MACRO_LIBS = $(firstword $(wildcard $(abspath $(BUILD))/tile/views/mcast_tile_SS.lib) $(PROVISIONAL_DIR)/mcast_tile_ss.lib) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# SYNTHESIS
# The tiles and SRAMs are black boxes known by their Liberty, which is read
# after the standard cells so that these set the units. The reset synchronizer
# and the TAP need flops with an asynchronous clear, which the tile bars.
RTL_FILES_mcast_top = rtl/mcast_pkg.sv \
	$(filter-out rtl/mcast_pkg.sv rtl/mcast_tile%,$(sort $(wildcard rtl/*.sv)))
TOP_SYNTH_SCRIPT = $(SYNTH_DIR)/synth_with_macros.tcl

$(TOP_SYNTH_SCRIPT): tools/synth.tcl tools/mcast_top.mk
	mkdir -p $(SYNTH_DIR)
	sed -e '/^# DESIGN/i foreach lib {$(TOP_MACRO_LIBS)} { read_liberty $$lib }\n' \
		-e '/^set_dont_use/s/ DFFASRHQN\*//' $< > $@

$(SYNTH_NETLIST): $(TOP_SYNTH_SCRIPT)
	LEVEL=$(LEVEL) SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(abspath $(RTL_FILES))" \
	SDC_FILE=$(abspath $(LEVEL_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	VT_LIST="$(VT_LIST)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_TOOL) $(TOP_SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|PROOF-001" $(SYNTH_DIR)/synth.log || true

endif

# LAYOUT PICTURE
TOP_PICTURE_DEF ?= $(TOP_DIR)/orfs/results/asap7/mcast_top/base/$(FINAL_STAGE).def

.PHONY: top-picture
top-picture:
	LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
		$(firstword $(wildcard $(TILE_VIEWS_REAL)) $(PROVISIONAL_DIR)/mcast_tile.lef) \
		$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef" \
	DEF=$(TOP_PICTURE_DEF) IMAGE=doc/images/mcast_top.png QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit $(TOP_FLOW)/picture.tcl

# WORST PATHS
# make top-paths STAGE=3_place MODE=func lists the worst setup paths with
# their depth and length, and the worst hold slack; without MODE the flow's
# constraints, and PATH_CORNER=FF for the fast corner.
STAGE ?= 3_place
TOP_PATHS_SDC = $(if $(MODE),constraints/mcast_top_$(MODE).sdc,constraints/mcast_top.sdc)
TOP_RESULTS = $(TOP_DIR)/orfs/results/asap7/mcast_top/base
PATH_CORNER ?= SS
TOP_CORNER_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(PATH_CORNER)_nldm_2[12]*.lib*)) \
	$(firstword $(wildcard $(abspath $(BUILD))/tile/views/mcast_tile_$(PATH_CORNER).lib) $(PROVISIONAL_DIR)/mcast_tile_$(shell echo $(PATH_CORNER) | tr A-Z a-z).lib) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

.PHONY: top-paths
top-paths:
	LIB_FILES="$(TOP_CORNER_LIBS)" ODB_FILE=$(TOP_RESULTS)/$(STAGE).odb SDC_FILE=$(TOP_PATHS_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) PATH_COUNT=$(or $(PATH_COUNT),30) \
	SPEF_FILE=$(wildcard $(TOP_RESULTS)/$(STAGE).spef) \
	$(PNR_TOOL_EXE) -exit -no_init $(TOP_FLOW)/report_paths.tcl | tee $(TOP_DIR)/paths_$(STAGE)$(if $(MODE),_$(MODE))_$(PATH_CORNER).txt

# FEED POINTS
# Rewrites the [power] sources of the top's sign-off configuration from the
# die of the last floorplan.
TOP_CORE_MARGIN = $(shell awk '$$1 == "CORE_MARGIN" {print $$3}' $(TOP_FLOW)/config.mk)

.PHONY: top-sources
top-sources:
	$(MAKE) --no-print-directory LEVEL=mcast_top $(TOP_RESULTS)/2_floorplan.def
	size=$$(awk '/^DIEAREA/ {printf "%.3f %.3f", ($$7 - $$3) / 1000, ($$8 - $$4) / 1000}' $(TOP_RESULTS)/2_floorplan.def); \
	[ -n "$$size" ] || { echo "top-sources: no die in $(TOP_RESULTS)/2_floorplan.def"; exit 1; }; \
	tclsh $(TOP_FLOW)/bumps.tcl $$size $(TOP_CORE_MARGIN) > $(TOP_DIR)/sources.toml && \
	$(PYTHON) -c "import re,sys; p='signoff/mcast_top.toml'; s=open(p).read(); n=open(sys.argv[1]).read().rstrip(); \
	s2=re.sub(r'sources\.VDD = \[.*?\n\]\nsources\.VSS = \[.*?\n\]', lambda m: n, s, flags=re.S); \
	sys.exit('top-sources: no sources block') if s2 == s and n not in s else open(p,'w').write(s2)" $(TOP_DIR)/sources.toml
