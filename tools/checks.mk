# OWN SIMULATION CHECKS
# NETLIST_STAGE (rtl, synth, placed or final) picks the netlists, and NETLIST
# and SIM_TILE_NETLIST override them.
SIM_CHECK_DIR = $(abspath $(BUILD))/checks
SIM_TIMEOUT ?= 900
NETLIST_STAGE ?= final
SIM_RUN ?= $(NETLIST_STAGE)
SIM_RUN_DIR = $(SIM_CHECK_DIR)/$(LEVEL)/$(SIM_RUN)
SIM_CELL_MODELS = $(SIM_CHECK_DIR)/cells/asap7_cells.v

SIM_TILE_RESULTS = $(abspath $(BUILD))/tile/orfs/results/asap7/mcast_tile/base
SIM_TOP_RESULTS = $(abspath $(BUILD))/top/orfs/results/asap7/mcast_top/base
sim_netlist_synth_mcast_tile = $(abspath $(BUILD))/tile/synth/mcast_tile.v
sim_netlist_synth_mcast_top = $(abspath $(BUILD))/top/synth/mcast_top.v
sim_netlist_placed_mcast_tile = $(SIM_TILE_RESULTS)/3_place.v
sim_netlist_placed_mcast_top = $(SIM_TOP_RESULTS)/3_place.v
sim_netlist_final_mcast_tile = $(SIM_TILE_RESULTS)/$(FINAL_STAGE).v
sim_netlist_final_mcast_top = $(SIM_TOP_RESULTS)/$(FINAL_STAGE).v
sim_chains_mcast_tile = $(SIM_TILE_RESULTS)/scan_chains.tsv
sim_chains_mcast_top = $(SIM_TOP_RESULTS)/scan_chains.tsv

NETLIST ?= $(sim_netlist_$(NETLIST_STAGE)_$(LEVEL))
SIM_TILE_NETLIST ?= $(sim_netlist_$(NETLIST_STAGE)_mcast_tile)
SCAN_CHAIN_FILE ?= $(sim_chains_$(LEVEL))
SCAN_TILE_CHAIN_FILE ?= $(sim_chains_mcast_tile)

# FAULT="--unreset PORT", "--skip-flop CHAIN" or "--scan-reset-sync CHAIN" runs a check
# on a damaged copy of NETLIST.
SIM_NETLIST = $(if $(FAULT),$(SIM_RUN_DIR)/faulty.v,$(NETLIST))

SIM_RTL_mcast_tile = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mcast_tile.json"))["files"]))')
SIM_RTL_mcast_top = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mcast_top.json"))["files"]))')
SIM_SRAM_MODELS = tb/mcast_tb_pkg.sv tb/fakeram_256x128.sv tb/fakeram7_256x32.sv
BIST_SRAM_MODELS = tb/bist/mcast_bist_fault.sv tb/bist/mcast_bist_ram.sv tb/bist/fakeram_256x128.sv tb/bist/fakeram7_256x32.sv

# The RTL runs with the bench's clock gate model; a netlist runs from X with the
# kit's cell models, timing paths and checks off.
ifeq ($(NETLIST_STAGE),rtl)
SIM_DESIGN_mcast_tile = $(SIM_RTL_mcast_tile) tb/icg_model.sv
SIM_DESIGN_mcast_top = $(SIM_RTL_mcast_top) tb/icg_model.sv
SIM_OPTIONS =
SIM_INPUTS =
else
SIM_DESIGN_mcast_tile = rtl/mcast_pkg.sv $(SIM_CELL_MODELS) $(SIM_NETLIST)
SIM_DESIGN_mcast_top = rtl/mcast_pkg.sv $(SIM_CELL_MODELS) $(SIM_NETLIST) $(SIM_TILE_NETLIST)
SIM_OPTIONS = -nospecify
SIM_INPUTS = $(SIM_CELL_MODELS) $(if $(FAULT),$(SIM_NETLIST))
endif

SIM_RUN_COMMAND = timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) $(SIM_OPTIONS)

# $(call sim_verdict,LOG,NAME) follows the simulator's command at once, since it
# reads its exit status. Only exit 0 with NAME's PASS line last passes.
define sim_verdict
status=$$?; verdict=$$(grep -E "^$(2) (PASS|FAIL)" $(1) | tail -1); \
if [ $$status -eq 124 ]; then echo "$(2): FAIL, timed out after $(SIM_TIMEOUT) s"; false; \
elif [ $$status -ne 0 ] || [ "$$verdict" != "$(2) PASS" ]; then \
  echo "$(2): FAIL, exit $$status, $${verdict:-no verdict} ($(1))"; grep -m 8 -iE "error|fatal" $(1); false; \
else echo "$$verdict"; fi
endef

$(SIM_CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

$(SIM_RUN_DIR)/faulty.v: scripts/netlist_fault.py FORCE
	python3 scripts/netlist_fault.py $(NETLIST) $@ --module $(LEVEL) --chains $(SCAN_CHAIN_FILE) $(FAULT)

.PHONY: FORCE sim-inputs
FORCE:

# A missing netlist fails here with its name. The checks never build a
# netlist themselves, since the flow rules would start a new run in another
# level's build folder.
sim-inputs:
	@if [ "$(NETLIST_STAGE)" != rtl ]; then \
		for file in $(NETLIST) $(if $(filter mcast_top,$(LEVEL)),$(SIM_TILE_NETLIST)); do \
			[ -f "$$file" ] || { echo "no netlist $$file"; exit 1; }; \
		done; \
	fi

# RESET FROM UNKNOWN
# The tile has cases a and c; the top also b, with the TAP left unreset.
XSIM_CASES_mcast_tile = a c
XSIM_CASES_mcast_top = a b c
XSIM_FILES_mcast_tile = $(SIM_DESIGN_mcast_tile) -I tb/xsim tb/xsim/mcast_tile_xsim.sv
XSIM_FILES_mcast_top = $(SIM_DESIGN_mcast_top) $(SIM_SRAM_MODELS) -I tb/xsim tb/xsim/mcast_top_xsim.sv

.PHONY: reset-xsim
reset-xsim: sim-inputs
	@$(if $(strip $(SIM_INPUTS)),$(MAKE) --no-print-directory LEVEL=$(LEVEL) $(SIM_INPUTS),true)
	@mkdir -p $(SIM_RUN_DIR)
	@echo "reset-xsim $(LEVEL) on $(if $(filter rtl,$(NETLIST_STAGE)),the RTL,$(SIM_NETLIST))"
	@[ -n "$(XSIM_CASES_$(LEVEL))" ] || { echo "reset-xsim: no cases for LEVEL=$(LEVEL)"; exit 1; }
	@failed=0; for case in $(XSIM_CASES_$(LEVEL)); do \
		log=$(SIM_RUN_DIR)/reset_$$case.log; \
		$(SIM_RUN_COMMAND) $(XSIM_FILES_$(LEVEL)) --top $(LEVEL)_xsim +case=$$case > $$log 2>&1; \
		$(call sim_verdict,$$log,XSIM $(LEVEL) case $$case) || failed=1; \
	done; exit $$failed

# SCAN SHIFT
# The chain lengths and inversions come from the chain definitions the stitch
# wrote; a top chain runs on into its tile chain.
SCAN_SVH = $(SIM_RUN_DIR)/scan_chains.svh
SCAN_DEFINES_mcast_top = -DSCAN_TOP
SCAN_CHAIN_ARGS_mcast_tile = $(SCAN_CHAIN_FILE) --expect 6
SCAN_CHAIN_ARGS_mcast_top = $(SCAN_CHAIN_FILE) --tile-chains $(SCAN_TILE_CHAIN_FILE) --expect 48

.PHONY: scan-shift
scan-shift: sim-inputs
	@$(if $(strip $(SIM_INPUTS)),$(MAKE) --no-print-directory LEVEL=$(LEVEL) $(SIM_INPUTS),true)
	@mkdir -p $(SIM_RUN_DIR)
	@echo "scan-shift $(LEVEL) on $(SIM_NETLIST)"
	python3 scripts/scan_chains.py $(SCAN_CHAIN_ARGS_$(LEVEL)) -o $(SCAN_SVH)
	@$(SIM_RUN_COMMAND) $(SIM_DESIGN_$(LEVEL)) $(if $(filter mcast_top,$(LEVEL)),$(SIM_SRAM_MODELS)) \
		$(SCAN_DEFINES_$(LEVEL)) -I $(SIM_RUN_DIR) tb/scan/mcast_scan_shift.sv --top mcast_scan_shift \
		> $(SIM_RUN_DIR)/scan_shift.log 2>&1; \
	$(call sim_verdict,$(SIM_RUN_DIR)/scan_shift.log,SCAN $(LEVEL))

# SCAN MODE THROUGH A SHIFT
# The TAP sets scan mode, then every chain shifts zeros and then ones with
# rst_n high. The synchronized reset and the test control register are watched
# on the flops named here, and a netlist that lacks one fails before the run.
SCAN_MODE_RESET_SYNC ?= u_reset_sync.stages[5]
SCAN_MODE_PROBES = RESET_SYNC_QN=$(SCAN_MODE_RESET_SYNC) TAP_VALID_QN=u_test.u_test_ctrl.tap_valid \
	TEST_MODE_QN=u_test.u_test_ctrl.test_mode

.PHONY: scan-mode
scan-mode: LEVEL = mcast_top
scan-mode: sim-inputs
	@[ "$(NETLIST_STAGE)" != rtl ] || { echo "scan-mode: the RTL has no scan chains"; exit 1; }
	@$(if $(strip $(SIM_INPUTS)),$(MAKE) --no-print-directory LEVEL=$(LEVEL) $(SIM_INPUTS),true)
	@mkdir -p $(SIM_RUN_DIR)
	@echo "scan-mode $(LEVEL) on $(SIM_NETLIST)"
	python3 scripts/scan_chains.py $(SCAN_CHAIN_ARGS_$(LEVEL)) -o $(SCAN_SVH)
	python3 scripts/netlist_probes.py $(SIM_NETLIST) $(SIM_RUN_DIR)/scan_mode_probes.svh --module $(LEVEL) \
		$(foreach probe,$(SCAN_MODE_PROBES),'$(probe)')
	@$(SIM_RUN_COMMAND) $(SIM_DESIGN_$(LEVEL)) $(SIM_SRAM_MODELS) -I $(SIM_RUN_DIR) -I tb/xsim \
		tb/scan/mcast_scan_mode.sv --top mcast_scan_mode > $(SIM_RUN_DIR)/scan_mode.log 2>&1; \
	$(call sim_verdict,$(SIM_RUN_DIR)/scan_mode.log,SCAN_MODE $(LEVEL))

# MEMORY BIST THROUGH THE TAP
# One clean run with six pass flags, then one run a macro with a cell stuck at
# 1 and one with a cell stuck at 0 (NAME=0). Only that macro's flag may drop.
BIST_MACROS = u_set0_value0 u_set0_value1 u_set0_bitmap u_set1_value0 u_set1_value1 u_set1_bitmap
BIST_RUNS ?= clean $(BIST_MACROS) $(addsuffix =0,$(BIST_MACROS))
BIST_FILES = $(SIM_DESIGN_mcast_top) $(BIST_SRAM_MODELS) -I tb/xsim tb/bist/mcast_bist_tap.sv

.PHONY: bist-netlist
bist-netlist: LEVEL = mcast_top
bist-netlist: sim-inputs
	@$(if $(strip $(SIM_INPUTS)),$(MAKE) --no-print-directory LEVEL=$(LEVEL) $(SIM_INPUTS),true)
	@mkdir -p $(SIM_CHECK_DIR)/mcast_top/$(SIM_RUN)
	@echo "bist-netlist on $(if $(filter rtl,$(NETLIST_STAGE)),the RTL,$(SIM_NETLIST) and $(SIM_TILE_NETLIST))"
	@failed=0; for run in $(BIST_RUNS); do \
		log=$(SIM_CHECK_DIR)/mcast_top/$(SIM_RUN)/bist_$$run.log; \
		case $$run in \
			clean) faults= ;; \
			*=0) faults="+sram_fault=$${run%=0} +expect_fault=$${run%=0} +sram_stuck=0" ;; \
			*) faults="+sram_fault=$$run +expect_fault=$$run" ;; \
		esac; \
		printf "%-16s " $$run; \
		$(SIM_RUN_COMMAND) $(BIST_FILES) --top mcast_bist_tap $$faults $(BIST_ARGS) > $$log 2>&1; \
		$(call sim_verdict,$$log,BIST mcast_top) && grep -h "^BIST_STATUS" $$log || failed=1; \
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
	$(MAKE) --no-print-directory scan-mode NETLIST_STAGE=final || failed=1; \
	$(MAKE) --no-print-directory bist-netlist NETLIST_STAGE=final || failed=1; \
	exit $$failed

# SELF-TEST
# Every case in tests/cases/checks_selftest.tsv must make its check fail, and
# the log must give the expected reason.
SIM_SELFTEST_CASES = tests/cases/checks_selftest.tsv
SIM_SELFTEST_DIR = $(SIM_CHECK_DIR)/selftest

.PHONY: checks-selftest
checks-selftest:
	@mkdir -p $(SIM_SELFTEST_DIR)
	@failed=0; while IFS=$$'\t' read -r name target settings reason; do \
		[ "$$name" = case ] && continue; \
		out=$(SIM_SELFTEST_DIR)/$$name.out; \
		if eval $(MAKE) --no-print-directory $$target SIM_RUN=selftest_$$name $$settings > $$out 2>&1; then \
			echo "$$name: the check passed on a bad input"; failed=1; \
		elif ! grep -qE "$$reason" $$out; then \
			echo "$$name: failed, but without '$$reason'"; tail -3 $$out; failed=1; \
		else \
			echo "$$name: fails as it should: $$(grep -m1 -E "$$reason" $$out)"; \
		fi; \
	done < $(SIM_SELFTEST_CASES); exit $$failed
