# OWN SIMULATION CHECKS
# NETLIST_STAGE (rtl, synth, placed or final) picks the netlists, and NETLIST
# and TILE_NETLIST override them.
CHECK_DIR = $(abspath $(BUILD))/checks
CHECK_TIMEOUT ?= 900
NETLIST_STAGE ?= final
CHECK_RUN ?= $(NETLIST_STAGE)
CHECK_RUN_DIR = $(CHECK_DIR)/$(LEVEL)/$(CHECK_RUN)
CELL_MODELS = $(CHECK_DIR)/cells/asap7_cells.v

CHECK_TILE_RESULTS = $(abspath $(BUILD))/tile/orfs/results/asap7/mcast_tile/base
CHECK_TOP_RESULTS = $(abspath $(BUILD))/top/orfs/results/asap7/mcast_top/base
netlist_synth_mcast_tile = $(abspath $(BUILD))/tile/synth/mcast_tile.v
netlist_synth_mcast_top = $(abspath $(BUILD))/top/synth/mcast_top.v
netlist_placed_mcast_tile = $(CHECK_TILE_RESULTS)/3_place.v
netlist_placed_mcast_top = $(CHECK_TOP_RESULTS)/3_place.v
netlist_final_mcast_tile = $(CHECK_TILE_RESULTS)/6_final.v
netlist_final_mcast_top = $(CHECK_TOP_RESULTS)/6_final.v
chains_mcast_tile = $(CHECK_TILE_RESULTS)/scan_chains.tsv
chains_mcast_top = $(CHECK_TOP_RESULTS)/scan_chains.tsv

NETLIST ?= $(netlist_$(NETLIST_STAGE)_$(LEVEL))
TILE_NETLIST ?= $(netlist_$(NETLIST_STAGE)_mcast_tile)
CHAIN_FILE ?= $(chains_$(LEVEL))
TILE_CHAIN_FILE ?= $(chains_mcast_tile)

# FAULT="--unreset PORT" or "--skip-flop CHAIN" runs a check on a damaged copy of NETLIST.
CHECK_NETLIST = $(if $(FAULT),$(CHECK_RUN_DIR)/faulty.v,$(NETLIST))

CHECK_RTL_mcast_tile = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mcast_tile.json"))["files"]))')
CHECK_RTL_mcast_top = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mcast_top.json"))["files"]))')
SRAM_MODELS = tb/mcast_tb_pkg.sv tb/fakeram_256x128.sv tb/fakeram7_256x32.sv
BIST_SRAM_MODELS = tb/bist/mcast_bist_fault.sv tb/bist/fakeram_256x128.sv tb/bist/fakeram7_256x32.sv

# The RTL runs with the bench's clock gate model; a netlist runs from X with the
# kit's cell models, timing paths and checks off.
ifeq ($(NETLIST_STAGE),rtl)
CHECK_DESIGN_mcast_tile = $(CHECK_RTL_mcast_tile) tb/icg_model.sv
CHECK_DESIGN_mcast_top = $(CHECK_RTL_mcast_top) tb/icg_model.sv
CHECK_SIM_OPTIONS =
CHECK_INPUTS =
else
CHECK_DESIGN_mcast_tile = rtl/mcast_pkg.sv $(CELL_MODELS) $(CHECK_NETLIST)
CHECK_DESIGN_mcast_top = rtl/mcast_pkg.sv $(CELL_MODELS) $(CHECK_NETLIST) $(TILE_NETLIST)
CHECK_SIM_OPTIONS = -nospecify
CHECK_INPUTS = $(CELL_MODELS) $(if $(FAULT),$(CHECK_NETLIST))
endif

CHECK_SIM = timeout $(CHECK_TIMEOUT) $(SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) $(CHECK_SIM_OPTIONS)

# $(call check_verdict,LOG,NAME): pass only on exit 0 with NAME's PASS line last.
# A time-out, a crash or a missing verdict fails.
define check_verdict
status=$$?; verdict=$$(grep -E "^$(2) (PASS|FAIL)" $(1) | tail -1); \
if [ $$status -eq 124 ]; then echo "$(2): FAIL, timed out after $(CHECK_TIMEOUT) s"; false; \
elif [ $$status -ne 0 ] || [ "$$verdict" != "$(2) PASS" ]; then \
  echo "$(2): FAIL, exit $$status, $${verdict:-no verdict} ($(1))"; grep -m 8 -iE "error|fatal" $(1); false; \
else echo "$$verdict"; fi
endef

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

$(CHECK_RUN_DIR)/faulty.v: scripts/netlist_fault.py FORCE
	python3 scripts/netlist_fault.py $(NETLIST) $@ --module $(LEVEL) --chains $(CHAIN_FILE) $(FAULT)

.PHONY: FORCE check-inputs
FORCE:

# A missing netlist fails here with its name. The checks never build a
# netlist themselves, since the flow rules would start a new run in another
# level's build folder.
check-inputs:
	@if [ "$(NETLIST_STAGE)" != rtl ]; then \
		for file in $(NETLIST) $(if $(filter mcast_top,$(LEVEL)),$(TILE_NETLIST)); do \
			[ -f "$$file" ] || { echo "no netlist $$file"; exit 1; }; \
		done; \
	fi

# RESET FROM UNKNOWN
# The tile has cases a and c; the top also b, with the TAP left unreset.
XSIM_CASES_mcast_tile = a c
XSIM_CASES_mcast_top = a b c
XSIM_FILES_mcast_tile = $(CHECK_DESIGN_mcast_tile) tb/xsim/mcast_tile_xsim.sv
XSIM_FILES_mcast_top = $(CHECK_DESIGN_mcast_top) $(SRAM_MODELS) -I tb/xsim tb/xsim/mcast_top_xsim.sv

.PHONY: reset-xsim
reset-xsim: check-inputs
	@$(if $(strip $(CHECK_INPUTS)),$(MAKE) --no-print-directory LEVEL=$(LEVEL) $(CHECK_INPUTS),true)
	@mkdir -p $(CHECK_RUN_DIR)
	@echo "reset-xsim $(LEVEL) on $(if $(filter rtl,$(NETLIST_STAGE)),the RTL,$(CHECK_NETLIST))"
	@[ -n "$(XSIM_CASES_$(LEVEL))" ] || { echo "reset-xsim: no cases for LEVEL=$(LEVEL)"; exit 1; }
	@failed=0; for case in $(XSIM_CASES_$(LEVEL)); do \
		log=$(CHECK_RUN_DIR)/reset_$$case.log; \
		$(CHECK_SIM) $(XSIM_FILES_$(LEVEL)) --top $(LEVEL)_xsim +case=$$case > $$log 2>&1; \
		$(call check_verdict,$$log,XSIM $(LEVEL) case $$case) || failed=1; \
	done; exit $$failed

# SCAN SHIFT
# The chain lengths and inversions come from the chain definitions the stitch
# wrote; a top chain runs on into its tile chain.
SCAN_SVH = $(CHECK_RUN_DIR)/scan_chains.svh
SCAN_DEFINES_mcast_top = -DSCAN_TOP
SCAN_CHAIN_ARGS_mcast_tile = $(CHAIN_FILE) --expect 6
SCAN_CHAIN_ARGS_mcast_top = $(CHAIN_FILE) --tile-chains $(TILE_CHAIN_FILE) --expect 48

.PHONY: scan-shift
scan-shift: check-inputs
	@$(if $(strip $(CHECK_INPUTS)),$(MAKE) --no-print-directory LEVEL=$(LEVEL) $(CHECK_INPUTS),true)
	@mkdir -p $(CHECK_RUN_DIR)
	@echo "scan-shift $(LEVEL) on $(CHECK_NETLIST)"
	python3 scripts/scan_chains.py $(SCAN_CHAIN_ARGS_$(LEVEL)) -o $(SCAN_SVH)
	@$(CHECK_SIM) $(CHECK_DESIGN_$(LEVEL)) $(if $(filter mcast_top,$(LEVEL)),$(SRAM_MODELS)) \
		$(SCAN_DEFINES_$(LEVEL)) -I $(CHECK_RUN_DIR) tb/scan/mcast_scan_shift.sv --top mcast_scan_shift \
		> $(CHECK_RUN_DIR)/scan_shift.log 2>&1; \
	$(call check_verdict,$(CHECK_RUN_DIR)/scan_shift.log,SCAN $(LEVEL))

# MEMORY BIST THROUGH THE TAP
# One clean run with six pass flags, then one run a macro with a stuck cell in
# it, whose flag alone must drop.
BIST_MACROS = u_set0_value0 u_set0_value1 u_set0_bitmap u_set1_value0 u_set1_value1 u_set1_bitmap
BIST_RUNS ?= clean $(BIST_MACROS)
BIST_FILES = $(CHECK_DESIGN_mcast_top) $(BIST_SRAM_MODELS) -I tb/xsim tb/bist/mcast_bist_tap.sv

.PHONY: bist-netlist
bist-netlist: LEVEL = mcast_top
bist-netlist: check-inputs
	@$(if $(strip $(CHECK_INPUTS)),$(MAKE) --no-print-directory LEVEL=$(LEVEL) $(CHECK_INPUTS),true)
	@mkdir -p $(CHECK_DIR)/mcast_top/$(CHECK_RUN)
	@echo "bist-netlist on $(if $(filter rtl,$(NETLIST_STAGE)),the RTL,$(CHECK_NETLIST) and $(TILE_NETLIST))"
	@failed=0; for run in $(BIST_RUNS); do \
		log=$(CHECK_DIR)/mcast_top/$(CHECK_RUN)/bist_$$run.log; \
		faults=$$([ $$run = clean ] || echo "+sram_fault=$$run +expect_fault=$$run"); \
		$(CHECK_SIM) $(BIST_FILES) --top mcast_bist_tap $$faults $(BIST_ARGS) > $$log 2>&1; \
		printf "%-14s " $$run; \
		$(call check_verdict,$$log,BIST mcast_top) && grep -h "^BIST_STATUS" $$log || failed=1; \
	done; exit $$failed

# ALL CHECKS
# The reset check also runs on the RTL and the synthesized netlists.
.PHONY: checks-sim
checks-sim:
	@failed=0; \
	for level in mcast_tile mcast_top; do \
		for stage in rtl synth final; do \
			$(MAKE) --no-print-directory reset-xsim LEVEL=$$level NETLIST_STAGE=$$stage || failed=1; \
		done; \
		$(MAKE) --no-print-directory scan-shift LEVEL=$$level NETLIST_STAGE=final || failed=1; \
	done; \
	$(MAKE) --no-print-directory bist-netlist NETLIST_STAGE=final || failed=1; \
	exit $$failed

# SELF-TEST
# Every case in tests/cases/checks_selftest.tsv must make its check fail, and
# the log must give the expected reason.
SELFTEST_CASES = tests/cases/checks_selftest.tsv
SELFTEST_DIR = $(CHECK_DIR)/selftest

.PHONY: checks-selftest
checks-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@failed=0; while IFS=$$'\t' read -r name target settings reason; do \
		[ "$$name" = case ] && continue; \
		out=$(SELFTEST_DIR)/$$name.out; \
		if eval $(MAKE) --no-print-directory $$target CHECK_RUN=selftest_$$name $$settings > $$out 2>&1; then \
			echo "$$name: the check passed on a bad input"; failed=1; \
		elif ! grep -qE "$$reason" $$out; then \
			echo "$$name: failed, but without '$$reason'"; tail -3 $$out; failed=1; \
		else \
			echo "$$name: fails as it should: $$(grep -m1 -E "$$reason" $$out)"; \
		fi; \
	done < $(SELFTEST_CASES); exit $$failed
