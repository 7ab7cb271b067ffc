# TOOLS
SYNTH_TOOL ?= gatesyn
PNR_TOOL_EXE ?= $(shell command -v laypnr)
EQUIV_TOOL ?= eqcheck
SIM_TOOL ?= poppy
SIGNOFF ?= signoff
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# LEVEL
LEVEL ?= mcast_tile
LEVEL_AREA = $(patsubst mcast_%,%,$(LEVEL))
LEVEL_DIR = $(abspath $(BUILD))/$(LEVEL_AREA)
LEVEL_REAL_DIR = $(shell readlink -f $(BUILD))/$(LEVEL_AREA)
SYNTH_DIR = $(LEVEL_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(LEVEL).v
ORFS_WORK = $(LEVEL_DIR)/orfs
RESULTS = $(ORFS_WORK)/results/asap7/$(LEVEL)/base
LOGS = $(ORFS_WORK)/logs/asap7/$(LEVEL)/base
REPORTS = $(ORFS_WORK)/reports/asap7/$(LEVEL)/base

RTL_FILES_mcast_tile = rtl/mcast_pkg.sv rtl/mcast_clock_gate.sv $(sort $(wildcard rtl/mcast_tile_*.sv)) rtl/mcast_tile.sv
RTL_FILES_mcast_top = rtl/mcast_pkg.sv $(filter-out rtl/mcast_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_FILES ?= $(RTL_FILES_$(LEVEL))

# RTL_AT=commit builds from that commit's RTL, copied into the build folder, so
# that edits in the working tree don't reach a recorded run.
ifdef RTL_AT
RTL_COMMIT := $(shell git rev-parse --short $(RTL_AT))
RTL_COPY = $(LEVEL_DIR)/rtl_$(RTL_COMMIT)
RTL_FILES := $(addprefix $(RTL_COPY)/,$(notdir $(RTL_FILES_$(LEVEL))))
$(RTL_COPY)/%.sv:
	mkdir -p $(RTL_COPY)
	git show $(RTL_COMMIT):rtl/$*.sv > $@
endif
LEVEL_SDC ?= constraints/$(LEVEL).sdc
LEVEL_FUNC_SDC ?= constraints/$(LEVEL)_func.sdc

# Macro and block views that a level's checks read beside the cells
LEVEL_EXTRA_LEFS ?=
LEVEL_EXTRA_LIBS ?=
LEVEL_VIEW_MACRO_LIBS ?=

# SYNTHESIS
# Slow corner, three Vts; the first sets the flops.
VT_LIST ?= RVT LVT SLVT
SYNTH_EFFORT ?= high

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(LEVEL_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	LEVEL=$(LEVEL) SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(abspath $(RTL_FILES))" \
	SDC_FILE=$(abspath $(LEVEL_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	VT_LIST="$(VT_LIST)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|PROOF-001" $(SYNTH_DIR)/synth.log
	$(PYTHON) flow/common/unit_counts.py $@ > $(SYNTH_DIR)/unit_counts.txt
	cat $(SYNTH_DIR)/unit_counts.txt

# FIFO DEPTH SWEEP
# Each depth is synthesized from a patched copy of the RTL in the build folder.
SWEEP_DEPTHS ?= 6 7 8 9 10 11 12
SWEEP_DIR = $(LEVEL_DIR)/depth

.PHONY: depth-sweep
depth-sweep:
	for depth in $(SWEEP_DEPTHS); do \
		mkdir -p $(SWEEP_DIR)/$$depth/rtl; \
		cp $(RTL_FILES) $(SWEEP_DIR)/$$depth/rtl/; \
		sed -i -E "s/(localparam int FIFO_DEPTH = )[0-9]+;/\1$$depth;/" $(SWEEP_DIR)/$$depth/rtl/mcast_pkg.sv; \
		grep -q "FIFO_DEPTH = $$depth;" $(SWEEP_DIR)/$$depth/rtl/mcast_pkg.sv || exit 1; \
		$(MAKE) --no-print-directory synth SYNTH_DIR=$(SWEEP_DIR)/$$depth/synth \
			RTL_FILES="$(addprefix $(SWEEP_DIR)/$$depth/rtl/,$(notdir $(RTL_FILES)))" || exit 1; \
	done
	for depth in $(SWEEP_DEPTHS); do \
		printf "%s %s\n" $$depth "$$(grep ^total $(SWEEP_DIR)/$$depth/synth/unit_counts.txt)"; \
	done

# LAYOUT FLOW
# The flow starts from the synthesized netlist; -o keeps it from synthesizing.
# ORFS_EXTRA passes settings to the flow, such as the tile views that the
# top's ECO stages read.
ORFS_EXTRA ?=
DONT_USE_CELLS_FLOW = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
	WORK_HOME=$(ORFS_WORK) \
	OPENROAD_EXE=$(PNR_TOOL_EXE) \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE_CELLS_FLOW)" $(ORFS_EXTRA) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(LEVEL_SDC)
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(LEVEL_SDC) $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.odb

FLOW_STAGES = floorplan place cts route finish
define flow_stage
.PHONY: $(1)
$(1): $(RESULTS)/1_2_yosys.v
	$$(ORFS) $(1)
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(stage))))

# DEF and netlist of a stage, for the checks and the views
%.def: %.odb
	ODB_FILE=$< DEF_FILE=$@ NETLIST_FILE=$*.v $(PNR_TOOL_EXE) -exit -no_init flow/common/write_def.tcl > $*.def.log 2>&1 || { tail $*.def.log; exit 1; }

PLACED_DEF = $(RESULTS)/3_place.def

.PHONY: placed-def
placed-def: place
	$(MAKE) --no-print-directory $(PLACED_DEF)

# FINAL DATABASE
# Every view and check of the routed design starts from FINAL_ODB, so a later
# stage only has to name its own database here.
FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_GDS ?= $(FINAL_ODB:.odb=.gds)
FINAL_DEF = $(FINAL_ODB:.odb=.def)
CHAIN_LIST = $(RESULTS)/scan_chains.tsv

# VIEWS FOR THE LEVEL ABOVE
# The abstract of the floorplan stands in until the final views replace it at
# the same paths.
VIEW_DIR = $(LEVEL_DIR)/views
VIEW_RAW = $(VIEW_DIR)/raw
VIEW_CORNERS = SS TT FF
VIEW_MODES_mcast_tile = func shift capture
VIEW_MODES_mcast_top = func shift capture bist
VIEW_CELL_LIBS = $(foreach vt,$(VT_LIST),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2[12]*.lib*))
VIEW_SS_LIBS = $(VIEW_CELL_LIBS) $(subst @CORNER@,SS,$(LEVEL_VIEW_MACRO_LIBS))
VIEW_TILE_CHAINS_mcast_top = --tile-definitions $(abspath $(BUILD))/tile/views/mcast_tile_chains.txt \
	--tile-netlist $(abspath $(BUILD))/tile/views/mcast_tile.v
NORMALIZE = $(PYTHON) scripts/normalize_view.py --level $(LEVEL)

.PHONY: views-abstract views handoff
views-abstract: floorplan
	mkdir -p $(VIEW_DIR)
	ODB_FILE=$(RESULTS)/2_floorplan.odb LEF_FILE=$(VIEW_DIR)/$(LEVEL).lef \
	$(PNR_TOOL_EXE) -exit -no_init flow/common/write_abstract.tcl > $(VIEW_DIR)/abstract.log 2>&1 || { tail $(VIEW_DIR)/abstract.log; exit 1; }

views: eco
	$(MAKE) --no-print-directory handoff

# The hand-off needs only the final database, its GDS and the chain list. Each
# view is written into raw/ and then copied up without the writer's stamp, so
# that a rebuild equals the committed copy.
handoff:
	for file in $(FINAL_ODB) $(FINAL_GDS) $(CHAIN_LIST); do [ -f $$file ] || { echo "handoff: no $$file"; exit 1; }; done
	rm -rf $(VIEW_RAW) && mkdir -p $(VIEW_RAW)
	ODB_FILE=$(FINAL_ODB) LEF_FILE=$(VIEW_RAW)/$(LEVEL).lef \
	$(PNR_TOOL_EXE) -exit -no_init flow/common/write_abstract.tcl > $(VIEW_RAW)/abstract.log 2>&1 || { tail $(VIEW_RAW)/abstract.log; exit 1; }
	for corner in $(VIEW_CORNERS); do \
		LEVEL=$(LEVEL) VIEW_CORNER=$$corner ODB_FILE=$(FINAL_ODB) VIEW_DIR=$(VIEW_RAW) \
		VIEW_SDC=$(abspath $(LEVEL_FUNC_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) VT_LIST="$(VT_LIST)" \
		VIEW_MACRO_LIBS="$(LEVEL_VIEW_MACRO_LIBS)" \
		$(PNR_TOOL_EXE) -exit -no_init flow/common/write_views.tcl > $(VIEW_RAW)/views_$$corner.log 2>&1 \
		|| { tail $(VIEW_RAW)/views_$$corner.log; exit 1; }; \
	done
	ODB_FILE=$(FINAL_ODB) NETLIST_FILE=$(VIEW_RAW)/$(LEVEL).v \
	$(PNR_TOOL_EXE) -exit -no_init flow/common/write_netlist.tcl > $(VIEW_RAW)/netlist.log 2>&1 || { tail $(VIEW_RAW)/netlist.log; exit 1; }
	for mode in $(VIEW_MODES_$(LEVEL)); do \
		LEVEL=$(LEVEL) LIB_FILES="$(VIEW_SS_LIBS)" NETLIST_FILE=$(VIEW_RAW)/$(LEVEL).v \
		SPEF_FILE=$(VIEW_RAW)/$(LEVEL)_SS.spef SDC_FILE=constraints/$(LEVEL)_$$mode.sdc \
		OUTPUT_FILE=$(VIEW_RAW)/$(LEVEL)_$$mode.sdc \
		sta -no_init -exit -threads $(THREADS) scripts/write_mode_sdc.tcl > $(VIEW_RAW)/sdc_$$mode.log 2>&1 \
		|| { tail $(VIEW_RAW)/sdc_$$mode.log; exit 1; }; \
	done
	$(PYTHON) scripts/chain_definitions.py $(VIEW_RAW)/$(LEVEL).v $(CHAIN_LIST) --top $(LEVEL) \
		$(foreach lib,$(VIEW_SS_LIBS),--lib $(lib)) $(VIEW_TILE_CHAINS_$(LEVEL)) -o $(VIEW_DIR)/$(LEVEL)_chains.txt
	$(NORMALIZE) --generator flow/common/write_abstract.tcl $(VIEW_RAW)/$(LEVEL).lef $(VIEW_DIR)/$(LEVEL).lef
	$(NORMALIZE) --generator flow/common/write_netlist.tcl $(VIEW_RAW)/$(LEVEL).v $(VIEW_DIR)/$(LEVEL).v
	for corner in $(VIEW_CORNERS); do \
		$(NORMALIZE) --generator flow/common/write_views.tcl $(VIEW_RAW)/$(LEVEL)_$$corner.lib $(VIEW_DIR)/$(LEVEL)_$$corner.lib || exit 1; \
		$(NORMALIZE) $(VIEW_RAW)/$(LEVEL)_$$corner.spef $(VIEW_DIR)/$(LEVEL)_$$corner.spef || exit 1; \
		cp $(VIEW_RAW)/$(LEVEL)_$$corner.checks.txt $(VIEW_DIR)/; \
	done
	for mode in $(VIEW_MODES_$(LEVEL)); do \
		$(NORMALIZE) --generator scripts/write_mode_sdc.tcl $(VIEW_RAW)/$(LEVEL)_$$mode.sdc $(VIEW_DIR)/$(LEVEL)_$$mode.sdc || exit 1; \
	done
	$(NORMALIZE) $(FINAL_GDS) $(VIEW_DIR)/$(LEVEL).gds
	rm -f $(VIEW_RAW)/*.spef
	ls -l $(VIEW_DIR)

# LAYOUT PICTURE
# OpenROAD draws it from the final DEF, since the router draws none.
.PHONY: picture
picture: eco
	$(MAKE) --no-print-directory $(FINAL_DEF)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL_DEF) PICTURE_FILE=$(CURDIR)/doc/images/$(LEVEL).png PICTURE_WIDTH=500 \
	PLATFORM_DIR=$(PLATFORM_DIR) VT_LIST="$(VT_LIST)" openroad -no_init -exit flow/common/picture.tcl > $(LEVEL_DIR)/picture.log 2>&1 \
	|| { tail $(LEVEL_DIR)/picture.log; exit 1; }

# PLACED DESIGN CHECKS
# Each mode's constraints are read alone, then the layout flow's once more for
# unconstrained endpoints.
MODES ?= func shift capture
CHECK_PLACED = DEF_FILE=$(PLACED_DEF) PLATFORM_DIR=$(PLATFORM_DIR) VT_LIST="$(VT_LIST)" \
	EXTRA_LEFS="$(LEVEL_EXTRA_LEFS)" EXTRA_LIBS="$(LEVEL_EXTRA_LIBS)" \
	$(PNR_TOOL_EXE) -exit -no_init flow/common/check_placed.tcl

.PHONY: check-placed
check-placed: placed-def
	for mode in $(MODES); do \
		SDC_FILE=constraints/$(LEVEL)_$$mode.sdc CHECK_ENDPOINTS=0 $(CHECK_PLACED) > $(LEVEL_DIR)/check_$$mode.log 2>&1; \
		status=$$?; grep "^check" $(LEVEL_DIR)/check_$$mode.log; [ $$status -eq 0 ] || exit 1; \
	done
	SDC_FILE=$(LEVEL_SDC) CHECK_ENDPOINTS=1 FLOW_SCAN_EN_FREE=1 $(CHECK_PLACED) > $(LEVEL_DIR)/check_flow.log 2>&1; \
		status=$$?; grep "^check" $(LEVEL_DIR)/check_flow.log; exit $$status

.PHONY: check-layout check-layout-final
check-layout: placed-def
	LEVEL=$(LEVEL) DEF_FILE=$(PLACED_DEF) CHAIN_FILE=$(RESULTS)/scan_chains.tsv EXTRA_LEFS="$(LEVEL_EXTRA_LEFS)" \
	$(PNR_TOOL_EXE) -exit -no_init scripts/check_layout.tcl

check-layout-final: eco
	LEVEL=$(LEVEL) DEF_FILE=$(FINAL_DEF) CHAIN_FILE=$(RESULTS)/scan_chains.tsv EXTRA_LEFS="$(LEVEL_EXTRA_LEFS)" \
	$(PNR_TOOL_EXE) -exit -no_init scripts/check_layout.tcl

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below.
EQUIV_DIR = $(LEVEL_REAL_DIR)/equiv
EQUIV_LIBS = $(foreach vt,$(VT_LIST),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

.PHONY: equiv
equiv: placed-def
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	$(SYNTH_TOOL) ref --top $(LEVEL) --remove-port scan_out -o $(EQUIV_DIR)/inputs/reference.v \
		$(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
		$(abspath $(RTL_FILES)) > $(EQUIV_DIR)/reference.log 2>&1 || { tail $(EQUIV_DIR)/reference.log; exit 1; }
	$(PYTHON) tools/equiv_candidate.py scan_out < $(RESULTS)/3_place.v > $(EQUIV_DIR)/inputs/placed.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	cd $(EQUIV_DIR) && $(PYTHON) $(CURDIR)/tools/equiv_job.py $(LEVEL) $(EQUIV_LIBS) > job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
		tail -5 equiv.log; exit $$status

# SIGN-OFF
.PHONY: signoff-early
signoff-early: placed-def
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $(PLACED_DEF)

.PHONY: signoff-full signoff-record
# A whole run writes to build/signoff/LEVEL, where the level above looks for it,
# and its record check holds the figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 4

# The own checks' planted faults read the placed DEF as well.
signoff-full: views $(PLACED_DEF)
	$(SIGNOFF) run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS)

# The same run on the level as it stands in the build, writing its figures
# into runs/signoff.csv
signoff-record: $(PLACED_DEF)
	$(SIGNOFF) run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) --record

# CI
.PHONY: ci-tile
ci-tile:
	$(MAKE) --no-print-directory LEVEL=mcast_tile synth place check-placed equiv signoff-early check-layout

# The tile through GDS and its views for the top
.PHONY: tile
tile:
	$(MAKE) --no-print-directory LEVEL=mcast_tile views
