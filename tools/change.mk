# RELEASE 1.2 ECO
# Release 1.1's final database (7_eco) is changed in place: the patched RTL is
# synthesized again, scripts/eco_patch.py compares it with the routed netlist
# and writes the gates that differ as a patch, and flow/common/change.tcl
# applies it, places the new cells beside their logic and routes the changed
# nets (8_change). The hold ECO then runs again from there (9_eco), in a make
# of its own. The tile goes first, and the top reads the tile's ECO views.
CHANGE_FROM = 7_eco

# The reset gate's exceptions, which the layout flow leaves out, join the
# change stage and the constraints that it hands on.
CHANGE_SDC = $(abspath constraints/$(LEVEL)_reset.sdc)
CHANGE_TO = 8_change
CHANGE_FINAL = 9_eco
CHANGE_DIR = $(REPORTS)/$(CHANGE_TO)
CHANGE_OUTPUTS = $(addprefix $(RESULTS)/$(CHANGE_TO).,odb def v spef sdc)

# Repair of the new logic at placement aims well above the tile's release 1.1
# setup margin of 22 ps, since routing costs some of it. After routing, cells
# on paths below the smaller margin move to SLVT.
CHANGE_SETUP_MARGIN ?= 60
CHANGE_ROUTED_MARGIN ?= 30

# Targets whose cone is copied down to registers. In the first patch of each
# level, the proof found one register fed from a net that had matched under
# simulation only: port 0's used[3] in the tile and switch_idle at the top.
CHANGE_EXACT_mcast_tile = *.u_fifo.used*/D *.u_fifo.empty/D
CHANGE_EXACT_mcast_top = u_reader.switch_idle*/D

# Register inputs patched even where simulation finds no difference, because
# the difference needs a state that random runs rarely reach: the reader's
# idle decision changes only at a tail-marked last read.
CHANGE_TARGETS_mcast_top = u_reader.switch_idle/D u_reader.switch_idle_more/D
CHANGE_SKIP_mcast_top = u_tile_*/scan_in*

ECO_LEVEL_DIR = $(abspath $(BUILD))/eco/$(LEVEL_AREA)
ECO_SYNTH_DIR = $(ECO_LEVEL_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(LEVEL).v
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES_$(LEVEL)))
ECO_VIEW_DIR = $(LEVEL_DIR)/views_eco
ECO_TILE_VIEWS = $(abspath $(BUILD))/tile/views_eco
ORFS_EXTRA_ECO_mcast_top = TILE_VIEWS=$(ECO_TILE_VIEWS)
ECO_MACRO_LIBS_mcast_top = LEVEL_VIEW_MACRO_LIBS="$(ECO_TILE_VIEWS)/mcast_tile_@CORNER@.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib"
CHANGE_MACRO_VIEWS_mcast_top = $(ECO_TILE_VIEWS)/mcast_tile.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
CHANGE_LIBS = $(foreach vt,$(VT_LIST),$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(filter-out %FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))

.PHONY: eco-synth change eco-hold eco-views eco-level tile-eco top-eco

# SYNTHESIS OF THE PATCHED RTL
# The same script as the level's own synthesis. The top's reads the tile's
# ECO Liberty where it exists.
eco-synth: $(ECO_SYNTH_NETLIST)

ifndef ECO_SYNTH_PASS
$(ECO_SYNTH_NETLIST): $(ECO_SRC)/applied.txt tools/synth.tcl $(LEVEL_SDC)
	$(MAKE) --no-print-directory synth ECO_SYNTH_PASS=1 SYNTH_DIR=$(ECO_SYNTH_DIR) \
		SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) RTL_FILES="$(ECO_RTL_FILES)"
endif

# FUNCTIONAL ECO
change: $(RESULTS)/$(CHANGE_TO).odb

$(RESULTS)/$(CHANGE_TO).odb: $(RESULTS)/$(CHANGE_FROM).odb $(ECO_SYNTH_NETLIST) scripts/eco_patch.py flow/common/change.tcl \
		tools/change.mk $(CHANGE_SDC)
	rm -rf $(CHANGE_OUTPUTS) $(CHANGE_DIR) && mkdir -p $(CHANGE_DIR)
	$(PYTHON) scripts/eco_patch.py --routed $(RESULTS)/$(CHANGE_FROM).v --new $(ECO_SYNTH_NETLIST) \
		--def $(RESULTS)/$(CHANGE_FROM).def --top $(LEVEL) $(addprefix --lib ,$(CHANGE_LIBS)) \
		$(addprefix --macro-view ,$(CHANGE_MACRO_VIEWS_$(LEVEL))) --skip 'scan_out*' \
		$(foreach pattern,$(CHANGE_EXACT_$(LEVEL)),--exact '$(pattern)') \
		$(foreach pattern,$(CHANGE_TARGETS_$(LEVEL)),--target '$(pattern)') \
		$(foreach pattern,$(CHANGE_SKIP_$(LEVEL)),--skip '$(pattern)') \
		--tcl $(CHANGE_DIR)/patch.tcl --report $(CHANGE_DIR)/patch.txt
	CHANGE_FROM=$(CHANGE_FROM) CHANGE_TO=$(CHANGE_TO) CHANGE_PATCH=$(CHANGE_DIR)/patch.tcl CHANGE_SDC=$(CHANGE_SDC) \
	CHANGE_SETUP_MARGIN=$(CHANGE_SETUP_MARGIN) CHANGE_ROUTED_MARGIN=$(CHANGE_ROUTED_MARGIN) \
	$(ORFS) $(ORFS_EXTRA_ECO_$(LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/common/change.tcl RUN_LOG_NAME_STEM=$(CHANGE_TO) > /dev/null \
		|| { grep -E "Error|ERROR|eco_change:" $(LOGS)/$(CHANGE_TO).log | tail; rm -f $(CHANGE_OUTPUTS); exit 1; }
	grep "^eco_change:" $(LOGS)/$(CHANGE_TO).log | grep -v " moved$$" | tail -5
	cat $(RESULTS)/$(CHANGE_FROM).sdc $(CHANGE_SDC) > $(RESULTS)/$(CHANGE_TO).sdc

# HOLD ECO ON THE CHANGED DATABASE
eco-hold: change
	$(MAKE) --no-print-directory ECO_STAGE_FROM=$(CHANGE_TO) ECO_STAGE_TO=$(CHANGE_FINAL) ECO_LOCK_START=1 \
		ORFS_EXTRA="$(ORFS_EXTRA_ECO_$(LEVEL))" $(ECO_MACRO_LIBS_$(LEVEL)) $(RESULTS)/$(CHANGE_FINAL).odb

# VIEWS OF THE ECO DATABASE
eco-views: eco-hold
	$(MAKE) --no-print-directory handoff FINAL_STAGE=$(CHANGE_FINAL) VIEW_DIR=$(ECO_VIEW_DIR) \
		$(ECO_MACRO_LIBS_$(LEVEL)) $(if $(filter mcast_top,$(LEVEL)),VIEW_TILE_CHAINS_mcast_top="--tile-definitions \
		$(ECO_TILE_VIEWS)/mcast_tile_chains.txt --tile-netlist $(ECO_TILE_VIEWS)/mcast_tile.v")

tile-eco:
	$(MAKE) --no-print-directory LEVEL=mcast_tile eco-views

top-eco:
	$(MAKE) --no-print-directory LEVEL=mcast_top eco-views

# CHANGED PATHS
# Setup at SS and hold at FF of every endpoint that the patch changed, in
# each mode, on release 1.1's final database and on the ECO's.
ECO_PATH_DIR = $(REPORTS)/eco_paths
ECO_PATH_LIBS_7_eco = $(LEVEL_VIEW_MACRO_LIBS)
ECO_PATH_LIBS_9_eco_mcast_top = $(ECO_TILE_VIEWS)/mcast_tile_@CORNER@.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
ECO_PATH_LIBS_9_eco = $(ECO_PATH_LIBS_9_eco_$(LEVEL))

.PHONY: eco-paths
eco-paths:
	rm -rf $(ECO_PATH_DIR) && mkdir -p $(ECO_PATH_DIR)
	awk -F'\t' '$$1 == "target" && $$2 != "port" { print $$2 "/" $$3 }' $(CHANGE_DIR)/patch.txt > $(ECO_PATH_DIR)/endpoints.txt
	[ -s $(ECO_PATH_DIR)/endpoints.txt ] || { echo "eco-paths: no endpoint in $(CHANGE_DIR)/patch.txt"; exit 1; }
	for stage in $(CHANGE_FROM) $(CHANGE_FINAL); do \
		for mode in $(ECO_MODES); do \
			for corner in SS FF; do \
				ODB_FILE=$(RESULTS)/$$stage.odb SPEF_FILE=$(RESULTS)/$$stage.spef SDC_FILE=constraints/$(LEVEL)_$$mode.sdc \
				ECO_MODE=$$mode REPORT_CORNER=$$corner ENDPOINT_FILE=$(ECO_PATH_DIR)/endpoints.txt \
				OUTPUT_FILE=$(ECO_PATH_DIR)/$${stage}_$${mode}_$$corner.tsv PLATFORM_DIR=$(PLATFORM_DIR) VT_LIST="$(VT_LIST)" \
				ECO_MACRO_LIBS="$$( [ $$stage = $(CHANGE_FROM) ] && echo '$(ECO_PATH_LIBS_7_eco)' || echo '$(ECO_PATH_LIBS_9_eco)' )" \
				$(PNR_TOOL_EXE) -exit -no_init -threads $(THREADS) flow/common/eco_paths.tcl \
					> $(ECO_PATH_DIR)/$${stage}_$${mode}_$$corner.log 2>&1 \
					|| { tail $(ECO_PATH_DIR)/$${stage}_$${mode}_$$corner.log; exit 1; }; \
			done; \
		done; \
	done
	$(PYTHON) scripts/eco_paths.py --before $(ECO_PATH_DIR)/$(CHANGE_FROM)_*.tsv --after $(ECO_PATH_DIR)/$(CHANGE_FINAL)_*.tsv \
		> $(REPORTS)/eco_paths.rpt
	cat $(REPORTS)/eco_paths.rpt

# PICTURE OF THE ECO
.PHONY: eco-picture
eco-picture:
	$(PYTHON_EXE) scripts/eco_picture.py --start $(RESULTS)/$(CHANGE_FROM).def --final $(RESULTS)/$(CHANGE_FINAL).def \
		$(foreach lef,$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef),--lef $(lef)) doc/images/$(LEVEL)_eco.png
