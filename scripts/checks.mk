# TIMING AND FLOORPLAN CHECKS
# Inputs default to each level's final results and may be given as paths, for
# example a placed netlist with estimated parasitics.
CHECK_DIR = $(abspath $(BUILD))/checks_fig
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_RESULTS_mcast_tile = $(abspath $(BUILD))/tile/orfs/results/asap7/mcast_tile/base
CHECK_RESULTS_mcast_top = $(abspath $(BUILD))/top/orfs/results/asap7/mcast_top/base
# The routed stage that the checks read: the ECO's, or the flow's with 6_final.
FINAL_STAGE ?= 7_eco
CHECK_SRAM_LIBS = $(CHECK_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(CHECK_PLATFORM)/lib/NLDM/fakeram7_256x32.lib
CHECK_SRAM_LEFS = $(CHECK_PLATFORM)/lef/fakeram_256x128.lef $(CHECK_PLATFORM)/lef/fakeram7_256x32.lef

TOP_NETLIST ?= $(CHECK_RESULTS_mcast_top)/$(FINAL_STAGE).v
TOP_SPEF ?= $(CHECK_RESULTS_mcast_top)/$(FINAL_STAGE).spef
TILE_NETLIST ?= $(CHECK_RESULTS_mcast_tile)/$(FINAL_STAGE).v
TILE_SPEF ?= $(CHECK_RESULTS_mcast_tile)/$(FINAL_STAGE).spef
CHECK_TILE_LEF ?= $(abspath $(BUILD))/tile/views/mcast_tile.lef
TOP_DEF ?= $(CHECK_RESULTS_mcast_top)/$(FINAL_STAGE).def
TILE_DEF ?= $(CHECK_RESULTS_mcast_tile)/$(FINAL_STAGE).def
TOP_PLACED_DEF ?= $(CHECK_RESULTS_mcast_top)/3_place.def
TILE_PLACED_DEF ?= $(CHECK_RESULTS_mcast_tile)/3_place.def
CLOCK_TREE_BUILT ?= 1

# FLAT TIMING
# One session for each mode and corner, since a generated clock's latency
# mixes corners loaded together.
FLAT_MODES ?= func shift capture bist
FLAT_CORNERS ?= slow fast
FLAT_DIR = $(CHECK_DIR)/flat
FLAT_SDC ?= constraints/mcast_top_$$mode.sdc
FLAT_STA = PLATFORM_DIR=$(CHECK_PLATFORM) DESIGN=mcast_top NETLIST=$(TOP_NETLIST) SPEF=$(TOP_SPEF) \
	BLOCK=mcast_tile BLOCK_NETLIST=$(TILE_NETLIST) BLOCK_SPEF=$(TILE_SPEF) BLOCK_COUNT=8 \
	MACRO_LIBS="$(CHECK_SRAM_LIBS)" CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) \
	sta -no_init -exit -threads $(THREADS)

.PHONY: flat-timing
flat-timing:
	mkdir -p $(FLAT_DIR)
	failed=0; \
	for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			MODE=$$mode CORNER=$$corner SDC_FILE=$(FLAT_SDC) $(FLAT_STA) scripts/flat_timing.tcl \
				> $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || failed=1; \
			grep -E "^(flat_timing|load):" $(FLAT_DIR)/$${mode}_$$corner.log \
				|| { echo "flat_timing: FAIL $$mode at $$corner stopped, see $(FLAT_DIR)/$${mode}_$$corner.log"; failed=1; }; \
		done; \
	done; \
	exit $$failed

# VT SHARE
VT_NETLIST_mcast_tile = $(TILE_NETLIST)
VT_NETLIST_mcast_top = $(TOP_NETLIST)
VT_NETLIST ?= $(VT_NETLIST_$(LEVEL))
VT_MACROS_mcast_top = mcast_tile fakeram_256x128 fakeram7_256x32

.PHONY: vt-share
vt-share:
	python3 scripts/vt_share.py $(VT_NETLIST) --top $(LEVEL) $(foreach macro,$(VT_MACROS_$(LEVEL)),--macro $(macro))

# CLOCK REPORT
CLOCK_CORNERS ?= slow typical fast
CLOCK_DIR = $(CHECK_DIR)/clock
CLOCK_SDC_mcast_tile = constraints/mcast_tile_func.sdc
CLOCK_SDC_mcast_top = constraints/mcast_top_func.sdc
CLOCK_SDC ?= $(CLOCK_SDC_$(LEVEL))
CLOCK_STA_mcast_tile = DESIGN=mcast_tile NETLIST=$(TILE_NETLIST) SPEF=$(TILE_SPEF) MACRO_LIBS=
CLOCK_STA_mcast_top = DESIGN=mcast_top NETLIST=$(TOP_NETLIST) SPEF=$(TOP_SPEF) \
	BLOCK=mcast_tile BLOCK_NETLIST=$(TILE_NETLIST) BLOCK_SPEF=$(TILE_SPEF) BLOCK_COUNT=8 \
	MACRO_LIBS="$(CHECK_SRAM_LIBS)"

.PHONY: clock-report
clock-report:
	mkdir -p $(CLOCK_DIR)
	failed=0; \
	for corner in $(CLOCK_CORNERS); do \
		CORNER=$$corner SDC_FILE=$(CLOCK_SDC) PLATFORM_DIR=$(CHECK_PLATFORM) CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) \
		$(CLOCK_STA_$(LEVEL)) sta -no_init -exit -threads $(THREADS) scripts/clock_report.tcl \
			> $(CLOCK_DIR)/$(LEVEL)_$$corner.log 2>&1 || failed=1; \
		grep -E "^(clock_report:|group |mcast_t|SRAM |tile |u_tile|  inside)" $(CLOCK_DIR)/$(LEVEL)_$$corner.log; \
		grep -q "^clock_report: passed" $(CLOCK_DIR)/$(LEVEL)_$$corner.log || failed=1; \
	done; \
	exit $$failed

# WORST PATHS OF THE TOP
# The top with its own parasitics and its tiles and SRAMs as Liberty views,
# one session for each mode and corner. Setup is read at the slow corner and
# hold at both, on flops and macros only.
PATH_MODES ?= func shift capture bist
PATH_CORNERS ?= slow fast
PATH_DIR = $(CHECK_DIR)/paths
PATH_SDC ?= constraints/mcast_top_$$mode.sdc
PATH_TILE_VIEWS ?= $(abspath $(BUILD))/tile/views
PATH_STA = PLATFORM_DIR=$(CHECK_PLATFORM) DESIGN=mcast_top NETLIST=$(TOP_NETLIST) SPEF=$(TOP_SPEF) \
	MACRO_LIBS="$(PATH_TILE_VIEWS)/mcast_tile_$$( [ $$CORNER = slow ] && echo SS || echo FF ).lib $(CHECK_SRAM_LIBS)" \
	CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) sta -no_init -exit -threads $(THREADS) scripts/worst_paths.tcl
PATH_SECTIONS_slow = setup:flop_to_flop setup:macro_to_flop setup:flop_to_macro setup:input_to_register \
	setup:register_to_output
PATH_SECTIONS = hold:flop_to_flop hold:macro_to_flop hold:flop_to_macro hold:input_to_register \
	hold:register_to_output

.PHONY: worst-paths
worst-paths:
	mkdir -p $(PATH_DIR)
	failed=0; \
	for mode in $(PATH_MODES); do \
		for corner in $(PATH_CORNERS); do \
			log=$(PATH_DIR)/$${mode}_$$corner.log; \
			MODE=$$mode CORNER=$$corner SDC_FILE=$(PATH_SDC) $(PATH_STA) > $$log 2>&1 || failed=1; \
			grep -E "^worst_paths:" $$log; \
			sections="$(PATH_SECTIONS)"; [ $$corner = slow ] && sections="$(PATH_SECTIONS_slow) $$sections"; \
			for section in $$sections; do \
				grep -qE "^worst_paths: $$mode +$$corner +$${section%%:*} +$${section#*:} " $$log \
					|| { echo "worst_paths: FAIL no $${section%%:*} $${section#*:} line in $$mode at $$corner ($$log)"; failed=1; }; \
			done; \
		done; \
	done; \
	exit $$failed

# FLOORPLAN FIGURES
# Utilization and channels on the placed layout, which still holds the scan
# netlist without the tree and hold buffers.
FLOORPLAN_DEF_mcast_tile = $(TILE_PLACED_DEF)
FLOORPLAN_DEF_mcast_top = $(TOP_PLACED_DEF)
FLOORPLAN_DEF ?= $(FLOORPLAN_DEF_$(LEVEL))
FLOORPLAN_LEFS_mcast_top = $(CHECK_TILE_LEF) $(CHECK_SRAM_LEFS)

.PHONY: floorplan-figures
floorplan-figures: $(FLOORPLAN_DEF)
	mkdir -p $(CHECK_DIR)
	LEVEL=$(LEVEL) DEF_FILE=$(FLOORPLAN_DEF) PLATFORM_DIR=$(CHECK_PLATFORM) MACRO_LEFS="$(FLOORPLAN_LEFS_$(LEVEL))" \
	openroad -no_init -exit -threads $(THREADS) scripts/floorplan_figures.tcl > $(CHECK_DIR)/floorplan_$(LEVEL).log 2>&1; \
	status=$$?; grep -E "^(floorplan_figures:|u_tile|tile )" $(CHECK_DIR)/floorplan_$(LEVEL).log; exit $$status

# PLACED INPUTS
# Parasitics estimated from a placed DEF stand in for the SPEF until a level
# is routed.
ESTIMATE_DEF ?= $(FLOORPLAN_DEF_$(LEVEL))
ESTIMATE_SPEF ?= $(CHECK_DIR)/estimate/$(LEVEL).spef
ESTIMATE_LEFS_mcast_top = $(CHECK_TILE_LEF) $(CHECK_SRAM_LEFS)
ESTIMATE_LIBS_mcast_top = $(firstword $(wildcard $(abspath $(BUILD))/tile/views/mcast_tile_SS.lib) \
	$(abspath $(BUILD))/top/provisional/mcast_tile_ss.lib) $(CHECK_SRAM_LIBS)

.PHONY: estimate-spef
estimate-spef:
	mkdir -p $(dir $(ESTIMATE_SPEF))
	DEF_FILE=$(ESTIMATE_DEF) SPEF_FILE=$(ESTIMATE_SPEF) PLATFORM_DIR=$(CHECK_PLATFORM) \
	MACRO_LEFS="$(ESTIMATE_LEFS_$(LEVEL))" MACRO_LIBS="$(ESTIMATE_LIBS_$(LEVEL))" \
	openroad -no_init -exit -threads $(THREADS) scripts/estimate_spef.tcl > $(ESTIMATE_SPEF).log 2>&1 \
		|| { tail $(ESTIMATE_SPEF).log; exit 1; }

# HAND-OFF READ-BACK
# The top's netlist, SPEF and mode constraints from its hand-off views, timed
# with the tile's abstract LEF and Liberty, and each level's GDS against its
# LEF pins.
READBACK_DIR = $(CHECK_DIR)/readback
READBACK_TILE = $(abspath $(BUILD))/tile/views
READBACK_TOP = $(abspath $(BUILD))/top/views
READBACK_MODES ?= func shift capture bist
READBACK_CORNERS ?= SS FF
READBACK_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(CHECK_SRAM_LEFS) $(READBACK_TILE)/mcast_tile.lef
readback_libs = $(foreach vt,RVT LVT SLVT,$(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*.lib*)) \
	$(READBACK_TILE)/mcast_tile_$(1).lib $(CHECK_SRAM_LIBS)

.PHONY: handoff-readback
handoff-readback:
	mkdir -p $(READBACK_DIR)
	failed=0; \
	$(PYTHON_EXE) scripts/check_gds_pins.py $(READBACK_TILE)/mcast_tile.gds $(READBACK_TILE)/mcast_tile.lef \
		--tech $(CHECK_PLATFORM)/KLayout/asap7.lyt || failed=1; \
	$(PYTHON_EXE) scripts/check_gds_pins.py $(READBACK_TOP)/mcast_top.gds $(READBACK_TOP)/mcast_top.lef \
		--tech $(CHECK_PLATFORM)/KLayout/asap7.lyt || failed=1; \
	$(foreach corner,$(READBACK_CORNERS),for mode in $(READBACK_MODES); do \
		DESIGN=mcast_top MODE=$$mode CORNER=$(corner) LEF_FILES="$(READBACK_LEFS)" LIB_FILES="$(call readback_libs,$(corner))" \
		NETLIST_FILE=$(READBACK_TOP)/mcast_top.v SPEF_FILE=$(READBACK_TOP)/mcast_top_$(corner).spef \
		SDC_FILE=$(READBACK_TOP)/mcast_top_$$mode.sdc \
		openroad -no_init -exit -threads $(THREADS) scripts/readback_timing.tcl > $(READBACK_DIR)/$${mode}_$(corner).log 2>&1 || failed=1; \
		grep -E "^readback:" $(READBACK_DIR)/$${mode}_$(corner).log \
			|| { echo "readback: FAIL $$mode at $(corner) stopped, see $(READBACK_DIR)/$${mode}_$(corner).log"; failed=1; }; \
	done; ) \
	exit $$failed

# ALL CHECKS
# Every check runs, and the target fails at the end if any of them failed.
.PHONY: checks-fig
checks-fig:
	mkdir -p $(CHECK_DIR)
	failed=""; \
	for level in mcast_tile mcast_top; do \
		$(MAKE) --no-print-directory vt-share LEVEL=$$level || failed="$$failed vt-share:$$level"; \
		$(MAKE) --no-print-directory floorplan-figures LEVEL=$$level || failed="$$failed floorplan-figures:$$level"; \
		$(MAKE) --no-print-directory clock-report LEVEL=$$level || failed="$$failed clock-report:$$level"; \
	done; \
	$(MAKE) --no-print-directory flat-timing || failed="$$failed flat-timing"; \
	if [ -n "$$failed" ]; then echo "checks-fig: failed:$$failed"; exit 1; fi; \
	echo "checks-fig: passed"

# SELF-TEST
# Each case feeds one check a bad input and passes only when that check
# fails with the expected message.
SELFTEST_DIR = $(CHECK_DIR)/selftest
SELFTEST_CASES = vt-over vt-unknown vt-missing flat-missing flat-unlinked flat-unannotated flat-slack flat-reset-ready \
	clock-missing clock-late floorplan-channel floorplan-utilization floorplan-missing \
	chains-order chains-gate gds-pin paths-no-clock

.PHONY: checks-fig-selftest
checks-fig-selftest:
	mkdir -p $(SELFTEST_DIR)
	failed=""; \
	for case in $(SELFTEST_CASES); do \
		$(MAKE) --no-print-directory -s selftest-$$case > $(SELFTEST_DIR)/$$case.log 2>&1; \
		status=$$?; \
		if [ $$status -ne 0 ]; then echo "selftest $$case: FAIL, see $(SELFTEST_DIR)/$$case.log"; failed="$$failed $$case"; \
		else grep "^selftest" $(SELFTEST_DIR)/$$case.log; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-fig-selftest: failed:$$failed"; exit 1; fi; \
	echo "checks-fig-selftest: every check failed on its bad input"

# expect_failure,case,message,command: the command must exit 1 and print the message.
define expect_failure
	$(3) > $(SELFTEST_DIR)/$(1).out 2>&1; status=$$?; \
	grep -E "FAIL" $(SELFTEST_DIR)/$(1).out | head -5; \
	if [ $$status -eq 1 ] && grep -qE "$(2)" $(SELFTEST_DIR)/$(1).out; then \
		echo "selftest $(1): failed as expected"; \
	else \
		echo "selftest $(1): exit $$status, expected 1 with '$(2)'"; exit 1; \
	fi
endef

.PHONY: $(addprefix selftest-,$(SELFTEST_CASES))
$(addprefix selftest-,$(SELFTEST_CASES)): | $(SELFTEST_DIR)

$(SELFTEST_DIR):
	mkdir -p $@

selftest-vt-over:
	python3 tests/cases/bad_inputs.py slvt-over $(TILE_NETLIST) $(SELFTEST_DIR)/slvt_over.v
	$(call expect_failure,vt-over,SLVT share .* is over 32%,\
		python3 scripts/vt_share.py $(SELFTEST_DIR)/slvt_over.v --top mcast_tile)

selftest-vt-unknown:
	python3 tests/cases/bad_inputs.py unknown-cell $(TILE_NETLIST) $(SELFTEST_DIR)/unknown_cell.v
	$(call expect_failure,vt-unknown,is neither an ASAP7 cell nor a listed macro,\
		python3 scripts/vt_share.py $(SELFTEST_DIR)/unknown_cell.v --top mcast_tile)

selftest-vt-missing:
	$(call expect_failure,vt-missing,cannot read,\
		python3 scripts/vt_share.py $(SELFTEST_DIR)/no_such_netlist.v --top mcast_tile)

selftest-flat-missing:
	$(call expect_failure,flat-missing,missing input .*no_such.spef,\
		MODE=func CORNER=slow SDC_FILE=constraints/mcast_top_func.sdc \
		$(subst SPEF=$(TOP_SPEF),SPEF=$(SELFTEST_DIR)/no_such.spef,$(FLAT_STA)) scripts/flat_timing.tcl)

selftest-flat-unlinked:
	python3 tests/cases/bad_inputs.py unknown-cell $(TILE_NETLIST) $(SELFTEST_DIR)/unknown_cell.v
	$(call expect_failure,flat-unlinked,is not linked,\
		MODE=func CORNER=slow SDC_FILE=constraints/mcast_top_func.sdc \
		$(subst BLOCK_NETLIST=$(TILE_NETLIST),BLOCK_NETLIST=$(SELFTEST_DIR)/unknown_cell.v,$(FLAT_STA)) scripts/flat_timing.tcl)

selftest-flat-unannotated:
	python3 tests/cases/bad_inputs.py drop-net $(TILE_SPEF) $(SELFTEST_DIR)/dropped_net.spef
	$(call expect_failure,flat-unannotated,has loads and no parasitics,\
		MODE=func CORNER=slow SDC_FILE=constraints/mcast_top_func.sdc \
		$(subst BLOCK_SPEF=$(TILE_SPEF),BLOCK_SPEF=$(SELFTEST_DIR)/dropped_net.spef,$(FLAT_STA)) scripts/flat_timing.tcl)

selftest-flat-slack:
	$(call expect_failure,flat-slack,setup slack -[0-9]{4}\.[0-9]+ ps,\
		MODE=func CORNER=slow SDC_FILE=tests/cases/slow_cells.sdc $(FLAT_STA) scripts/flat_timing.tcl)

selftest-flat-reset-ready:
	$(call expect_failure,flat-reset-ready,rst_n to .* over 1 ps,\
		MODE=func CORNER=slow SDC_FILE=constraints/mcast_top_func.sdc RESET_READY_LIMIT=1 \
		$(FLAT_STA) scripts/flat_timing.tcl)

selftest-clock-missing:
	$(call expect_failure,clock-missing,missing input .*no_such.v,\
		CORNER=slow SDC_FILE=$(CLOCK_SDC_mcast_top) PLATFORM_DIR=$(CHECK_PLATFORM) CLOCK_TREE_BUILT=1 \
		$(subst BLOCK_NETLIST=$(TILE_NETLIST),BLOCK_NETLIST=$(SELFTEST_DIR)/no_such.v,$(CLOCK_STA_mcast_top)) \
		sta -no_init -exit -threads $(THREADS) scripts/clock_report.tcl)

selftest-clock-late:
	$(call expect_failure,clock-late,u_tile_3 flops arrive .* from the mean,\
		CORNER=slow SDC_FILE=tests/cases/late_tile_clock.sdc PLATFORM_DIR=$(CHECK_PLATFORM) CLOCK_TREE_BUILT=1 \
		$(CLOCK_STA_mcast_top) sta -no_init -exit -threads $(THREADS) scripts/clock_report.tcl)

selftest-floorplan-channel:
	python3 tests/cases/bad_inputs.py wide-channel $(TOP_DEF) $(SELFTEST_DIR)/wide_channel.def --lef $(CHECK_TILE_LEF)
	$(call expect_failure,floorplan-channel,channel of 12.00 um before u_tile_5,\
		LEVEL=mcast_top DEF_FILE=$(SELFTEST_DIR)/wide_channel.def PLATFORM_DIR=$(CHECK_PLATFORM) \
		MACRO_LEFS="$(FLOORPLAN_LEFS_mcast_top)" openroad -no_init -exit scripts/floorplan_figures.tcl)

selftest-floorplan-utilization:
	python3 tests/cases/bad_inputs.py fewer-rows $(TILE_DEF) $(SELFTEST_DIR)/fewer_rows.def
	$(call expect_failure,floorplan-utilization,utilization .* over 58.0%,\
		LEVEL=mcast_tile DEF_FILE=$(SELFTEST_DIR)/fewer_rows.def PLATFORM_DIR=$(CHECK_PLATFORM) \
		MACRO_LEFS= openroad -no_init -exit scripts/floorplan_figures.tcl)

selftest-floorplan-missing:
	$(call expect_failure,floorplan-missing,missing input,\
		LEVEL=mcast_top DEF_FILE=$(SELFTEST_DIR)/no_such.def PLATFORM_DIR=$(CHECK_PLATFORM) \
		MACRO_LEFS="$(FLOORPLAN_LEFS_mcast_top)" openroad -no_init -exit scripts/floorplan_figures.tcl)

selftest-chains-order:
	python3 tests/cases/bad_inputs.py swapped-flops $(CHECK_RESULTS_mcast_tile)/scan_chains.tsv $(SELFTEST_DIR)/swapped_chains.tsv
	$(call expect_failure,chains-order,the netlist reaches flop .* the chain list names flop,\
		python3 scripts/chain_definitions.py $(READBACK_TILE)/mcast_tile.v $(SELFTEST_DIR)/swapped_chains.tsv --top mcast_tile \
		$(foreach lib,$(call readback_libs,SS),--lib $(lib)) -o $(SELFTEST_DIR)/swapped_chains.txt)

selftest-chains-gate:
	python3 tests/cases/bad_inputs.py ungated-scan-out $(READBACK_TOP)/mcast_top.v $(SELFTEST_DIR)/ungated_top.v
	$(call expect_failure,chains-gate,scan path reaches nothing,\
		python3 scripts/chain_definitions.py $(SELFTEST_DIR)/ungated_top.v $(CHECK_RESULTS_mcast_top)/scan_chains.tsv --top mcast_top \
		$(foreach lib,$(call readback_libs,SS),--lib $(lib)) $(VIEW_TILE_CHAINS_mcast_top) -o $(SELFTEST_DIR)/ungated_chains.txt)

selftest-gds-pin:
	python3 tests/cases/bad_inputs.py moved-pin $(READBACK_TILE)/mcast_tile.lef $(SELFTEST_DIR)/moved_pin.lef
	$(call expect_failure,gds-pin,has no pin shape over it in the GDS,\
		$(PYTHON_EXE) scripts/check_gds_pins.py $(READBACK_TILE)/mcast_tile.gds $(SELFTEST_DIR)/moved_pin.lef \
		--tech $(CHECK_PLATFORM)/KLayout/asap7.lyt)

selftest-paths-no-clock:
	$(call expect_failure,paths-no-clock,no setup path flop_to_flop in func at slow,\
		MODE=func CORNER=slow SDC_FILE=tests/cases/no_clock.sdc $(PATH_STA))
