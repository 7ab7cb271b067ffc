# ECO STAGE
# A timing ECO on each level's routed database. Its results stand beside the
# flow's as 7_eco.*, and FINAL_STAGE names the stage that the views, the
# checks and sign-off read. FINAL_STAGE=6_final skips the ECO.
FINAL_STAGE ?= 7_eco

# The hold ECO of release 1.1 runs from 6_final to 7_eco. Release 1.2 runs it
# again from its functional ECO, 8_change, to 9_eco, in a make of its own
# that names the pair.
ECO_STAGE_FROM ?= 6_final
ECO_STAGE_TO ?= 7_eco
FINAL_ODB = $(RESULTS)/$(FINAL_STAGE).odb
FINAL_GDS = $(RESULTS)/$(FINAL_STAGE).gds
FINAL_NETLIST = $(RESULTS)/$(FINAL_STAGE).v
FINAL_SPEF = $(RESULTS)/$(FINAL_STAGE).spef

ECO_MODES_mcast_tile = func shift capture
ECO_MODES_mcast_top = func shift capture bist
ECO_MODES ?= $(ECO_MODES_$(LEVEL))
ECO_CORNERS ?= SS FF
ECO_DIR = $(REPORTS)/$(ECO_STAGE_TO)
ECO_REPORT = $(REPORTS)/$(ECO_STAGE_TO).rpt

# Margins in ps. Sign-off's own extraction read hold at FF up to 2.6 ps worse
# than the flow's, and flat timing reads a tile's inside 4 to 6 ps worse than
# the tile alone, so 15 ps here leaves about 7 ps at sign-off and flat. The
# tile's Liberty reads hold at its link_credit pins 11 ps better than flat
# timing, so those pins get 11 ps more on the top's side.
ECO_HOLD_MARGIN ?= 15
ECO_BLOCK_HOLD_MARGIN_mcast_top = 26
ECO_BLOCK_HOLD_MARGIN ?= $(or $(ECO_BLOCK_HOLD_MARGIN_$(LEVEL)),$(ECO_HOLD_MARGIN))
ECO_BLOCKS_mcast_top = mcast_tile
ECO_BLOCKS ?= $(ECO_BLOCKS_$(LEVEL))

# Setup margin in ps. On the same routed databases the queries read setup up
# to 10.3 ps kinder than sign-off at the top (SS, paths from the SRAMs, an
# estimate) and 5.6 ps in the tile, and the other paths through a net that a
# chain split lost up to 4.6 ps. A chain therefore leaves 10.3 + 4.6, rounded
# up to 15 ps, at its endpoint, and a net whose other paths have less is not
# split (runs eco-2-tile and eco-2-top).
ECO_SETUP_MARGIN ?= 15

# A BUFx2 gives 11 to 16 ps at FF, so a chain takes one buffer for every
# 10 ps missing. Each buffer is charged 36 ps of setup at every corner,
# because the worst single buffer took 35.3 ps in the queries and 34.3 ps at
# sign-off (SS, the top's u_axi_regs.s_axi_rdata[27] scan input).
ECO_BUFFER_CELL ?= BUFx2_ASAP7_75t_R
ECO_BUFFER_DELAY ?= 10
ECO_BUFFER_SETUP_COST ?= 36

# Release 1.2's hold stage locks its frozen start cells for the insertions
# (flow/common/eco.tcl, START CELLS); release 1.1's stage does not.
ECO_LOCK_START ?= 0

ECO_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) VT_LIST="$(VT_LIST)" \
	ECO_MACRO_LIBS="$(LEVEL_VIEW_MACRO_LIBS)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_BLOCK_HOLD_MARGIN=$(ECO_BLOCK_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_BLOCKS="$(ECO_BLOCKS)"
ECO_SCENES = $(foreach mode,$(ECO_MODES),$(addprefix $(mode)_,$(ECO_CORNERS)))
ECO_OUTPUTS = $(addprefix $(RESULTS)/$(ECO_STAGE_TO).,odb def v spef gds sdc)
ECO_BEFORE_FILES = $(foreach scene,$(ECO_SCENES),$(ECO_DIR)/before_$(scene).tsv)
ECO_TARGET_SLACK_FILES = $(foreach scene,$(ECO_SCENES),$(ECO_DIR)/targets_$(scene).tsv)

# $(call eco_query,STAGE,SIDE,EXTRA): the target query of every mode and corner on a stage
define eco_query
	for mode in $(ECO_MODES); do \
		for corner in $(ECO_CORNERS); do \
			ODB_FILE=$(RESULTS)/$(1).odb SPEF_FILE=$(RESULTS)/$(1).spef SDC_FILE=constraints/$(LEVEL)_$$mode.sdc \
			ECO_MODE=$$mode REPORT_CORNER=$$corner TARGETS_FILE=$(ECO_DIR)/$(2)_$${mode}_$$corner.tsv $(3) \
			$(ECO_SETTINGS) $(PNR_TOOL_EXE) -exit -no_init -threads $(THREADS) flow/common/eco_targets.tcl \
				> $(ECO_DIR)/$(2)_$${mode}_$$corner.log 2>&1 \
				|| { tail $(ECO_DIR)/$(2)_$${mode}_$$corner.log; exit 1; }; \
			grep "^eco_targets:" $(ECO_DIR)/$(2)_$${mode}_$$corner.log; \
		done; \
	done
endef

.PHONY: eco
eco: finish
ifeq ($(FINAL_STAGE),7_eco)
	$(MAKE) --no-print-directory $(RESULTS)/7_eco.odb
endif

# Every output is removed first and again on a failure, so that a stopped ECO
# leaves nothing that the views could take for its result.
# The first query lists the endpoints below the margins, and the second gives
# every hold target its setup slack in each mode and corner.
$(RESULTS)/$(ECO_STAGE_TO).odb: $(RESULTS)/$(ECO_STAGE_FROM).odb $(RESULTS)/$(ECO_STAGE_FROM).spef flow/common/eco.tcl \
		flow/common/eco_pins.tcl flow/common/eco_targets.tcl flow/common/eco_report.tcl
	rm -rf $(ECO_OUTPUTS) $(ECO_DIR) $(ECO_REPORT) && mkdir -p $(ECO_DIR)
	$(call eco_query,$(ECO_STAGE_FROM),before,) || { rm -f $(ECO_OUTPUTS); exit 1; }
	$(call eco_query,$(ECO_STAGE_FROM),targets,ECO_TARGET_LISTS="$(ECO_BEFORE_FILES)") || { rm -f $(ECO_OUTPUTS); exit 1; }
	ECO_TARGET_FILES="$(ECO_BEFORE_FILES)" ECO_SETUP_FILES="$(ECO_TARGET_SLACK_FILES)" \
	ECO_CHANGE_FILE=$(ECO_DIR)/changes.tsv ECO_BLOCKS="$(ECO_BLOCKS)" \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_BLOCK_HOLD_MARGIN=$(ECO_BLOCK_HOLD_MARGIN) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_BUFFER_CELL=$(ECO_BUFFER_CELL) \
	ECO_BUFFER_DELAY=$(ECO_BUFFER_DELAY) ECO_BUFFER_SETUP_COST=$(ECO_BUFFER_SETUP_COST) \
	ECO_FROM=$(ECO_STAGE_FROM) ECO_TO=$(ECO_STAGE_TO) ECO_LOCK_START=$(ECO_LOCK_START) \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=$(ECO_STAGE_TO) > /dev/null \
		|| { grep -E "Error|ERROR|eco:" $(LOGS)/$(ECO_STAGE_TO).log | tail; rm -f $(ECO_OUTPUTS); exit 1; }
	grep "^eco:" $(LOGS)/$(ECO_STAGE_TO).log
	$(call eco_query,$(ECO_STAGE_TO),after,ECO_LISTED_FILE=$(ECO_DIR)/changes.tsv) || { rm -f $(ECO_OUTPUTS); exit 1; }
	tclsh flow/common/eco_report.tcl $(ECO_SETUP_MARGIN) $(ECO_DIR)/changes.tsv \
		$(foreach scene,$(ECO_SCENES),$(addprefix $(ECO_DIR)/,before_$(scene).tsv targets_$(scene).tsv after_$(scene).tsv)) \
		> $(ECO_REPORT); status=$$?; cat $(ECO_REPORT); [ $$status -eq 0 ] || { rm -f $(ECO_OUTPUTS); exit 1; }
	cp $(RESULTS)/$(ECO_STAGE_FROM).sdc $(RESULTS)/$(ECO_STAGE_TO).sdc
	$(MAKE) --no-print-directory eco-gds || { rm -f $(ECO_OUTPUTS); exit 1; }

# GDS
# The flow's own merge, with the flow's layer file, on the ECO's DEF in the
# same folder, since the layer file finds its LEFs from there.
.PHONY: eco-gds
eco-gds:
	[ -f $(RESULTS)/$(ECO_STAGE_TO).def ] || { echo "eco-gds: no $(RESULTS)/$(ECO_STAGE_TO).def"; exit 1; }
	gds_files="$$($(ORFS) print-GDSOAS_FILES | sed -n 's/^GDSOAS_FILES: //p')"; \
	layer_map="$$($(ORFS) print-GDS_LAYER_MAP | sed -n 's/^GDS_LAYER_MAP: //p')"; \
	allow_empty="$$($(ORFS) print-GDS_ALLOW_EMPTY | sed -n 's/^GDS_ALLOW_EMPTY: //p')"; \
	[ -n "$$gds_files" ] || { echo "eco: the flow names no GDS to merge"; exit 1; }; \
	GDS_ALLOW_EMPTY="$$allow_empty" klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(RESULTS)/$(ECO_STAGE_TO).def -rd in_files="$$gds_files" \
		-rd seal_file="" -rd out_file=$(RESULTS)/$(ECO_STAGE_TO)_partial.gds \
		-rd tech_file=$(ORFS_WORK)/objects/asap7/$(LEVEL)/base/klayout.lyt -rd layer_map="$$layer_map" \
		-r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/$(ECO_STAGE_TO)_merge.log 2>&1 \
		|| { tail $(LOGS)/$(ECO_STAGE_TO)_merge.log; rm -f $(RESULTS)/$(ECO_STAGE_TO)_partial.gds; exit 1; }
	mv $(RESULTS)/$(ECO_STAGE_TO)_partial.gds $(RESULTS)/$(ECO_STAGE_TO).gds

# EQUIVALENCE OF THE ECO
# The routed netlist before the ECO against the one after it, register by
# register, with scan_en held at 0 and macros compared at their pins.
ECO_EQUIV_DIR = $(LEVEL_REAL_DIR)/eco_equiv
ECO_EQUIV_CLOCKS_mcast_tile = clk
ECO_EQUIV_CLOCKS_mcast_top = clk tck
ECO_EQUIV_MACRO_LIBS = $(subst @CORNER@,SS,$(LEVEL_VIEW_MACRO_LIBS))

.PHONY: eco-equiv
eco-equiv:
	@for file in $(RESULTS)/6_final.v $(RESULTS)/7_eco.v; do [ -f $$file ] || { echo "eco-equiv: no netlist $$file"; exit 1; }; done
	rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/inputs
	$(PYTHON) tools/equiv_candidate.py < $(RESULTS)/6_final.v > $(ECO_EQUIV_DIR)/inputs/before.v
	$(PYTHON) tools/equiv_candidate.py < $(RESULTS)/7_eco.v > $(ECO_EQUIV_DIR)/inputs/after.v
	cd $(ECO_EQUIV_DIR) && $(PYTHON) $(CURDIR)/tools/eco_equiv_job.py $(LEVEL) "$(ECO_EQUIV_CLOCKS_$(LEVEL))" $(THREADS) \
		$(EQUIV_LIBS) $(ECO_EQUIV_MACRO_LIBS) > job.yaml
	cd $(ECO_EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
		tail -5 equiv.log; exit $$status
