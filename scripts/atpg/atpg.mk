# ATPG AND FAULT SIMULATION
# The project's own ATPG reads the release 1.2 netlists, the chain definitions and the
# test setup constants, and writes patterns, the fault list and the coverage report into
# build/atpg/LEVEL. The top is read with its eight tiles flattened in.
ATPG_DIR = $(abspath $(BUILD))/atpg
ATPG_BIN = $(ATPG_DIR)/bin/atpg
ATPG_SOURCES = $(wildcard scripts/atpg/*.cpp scripts/atpg/*.h)
ATPG_THREADS ?= 6
# cores to pin the run to, for example 9-14 (taskset), none when empty
ATPG_CPUS ?=
ATPG_SEED ?= 1
ATPG_SAMPLE_SEED ?= 1
ATPG_BACKTRACKS ?= 100
ATPG_RETRY_BACKTRACKS ?= 1000
ATPG_RANDOM_BLOCKS ?= 16
# 0 targets every remaining fault, so that a run repeats exactly at a fixed thread count
ATPG_PODEM_SECONDS ?= 0
ATPG_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
ATPG_LIBS ?= $(foreach vt,RVT LVT SLVT,$(wildcard $(ATPG_LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_*.lib*)) \
	$(ATPG_LIB_DIR)/fakeram_256x128.lib $(ATPG_LIB_DIR)/fakeram7_256x32.lib
ATPG_TOP_NETLIST ?= $(abspath $(BUILD))/top/orfs/results/asap7/mcast_top/base/9_eco.v
ATPG_TILE_NETLIST ?= $(abspath $(BUILD))/tile/orfs/results/asap7/mcast_tile/base/9_eco.v
ATPG_TOP_CHAINS ?= $(abspath $(BUILD))/top/views_eco/mcast_top_chains.txt
ATPG_TILE_CHAINS ?= $(abspath $(BUILD))/tile/views_eco/mcast_tile_chains.txt
# The top's constants come from the setup simulation of the pattern bench. The tile keeps
# no storage outside its chains, so its file holds only the header that atpg-setup writes.
ATPG_SETUP_mcast_top ?= $(abspath $(BUILD))/psim/test_setup.tsv
ATPG_SETUP_mcast_tile ?= $(ATPG_DIR)/mcast_tile/test_setup.tsv
ATPG_DESIGN_mcast_top = --top mcast_top --netlist $(ATPG_TOP_NETLIST) --netlist $(ATPG_TILE_NETLIST) \
	--chains $(ATPG_TOP_CHAINS) --tile-chains $(ATPG_TILE_CHAINS)
ATPG_DESIGN_mcast_tile = --top mcast_tile --netlist $(ATPG_TILE_NETLIST) --chains $(ATPG_TILE_CHAINS)
ATPG_COMMON = $(ATPG_DESIGN_$(LEVEL)) $(addprefix --lib ,$(ATPG_LIBS)) --level $(LEVEL) --threads $(ATPG_THREADS)
ATPG_OUT = $(ATPG_DIR)/$(LEVEL)
ATPG_PIN = $(if $(ATPG_CPUS),taskset -c $(ATPG_CPUS))

.PHONY: atpg-build atpg-tests atpg atpg-setup atpg-sample atpg-predict atpg-level atpg-check
atpg-build: $(ATPG_BIN)

$(ATPG_BIN): $(ATPG_SOURCES)
	mkdir -p $(dir $@)
	g++ -O2 -std=c++17 -o $@ $(filter %.cpp,$(ATPG_SOURCES)) -lz -pthread

atpg-level:
	@case "$(LEVEL)" in mcast_top|mcast_tile) ;; *) echo "atpg: LEVEL must be mcast_top or mcast_tile"; exit 1;; esac

atpg-tests: $(ATPG_BIN)
	python3 scripts/atpg/run_cases.py --tool $(ATPG_BIN) --cases tests/cases/atpg --out $(ATPG_DIR)/tests \
		$(addprefix --lib ,$(ATPG_LIBS))

# A provisional setup file from the ATPG's own simulation of the setup sequence
atpg-setup: $(ATPG_BIN) atpg-level
	mkdir -p $(ATPG_OUT)
	$(ATPG_BIN) setup $(ATPG_COMMON) --out $(ATPG_OUT) \
		--setup $(if $(filter mcast_tile,$(LEVEL)),$(ATPG_SETUP_mcast_tile),$(ATPG_OUT)/test_setup_provisional.tsv)

atpg: $(ATPG_BIN) atpg-level
	@if [ "$(LEVEL)" = mcast_tile ] && [ ! -f "$(ATPG_SETUP_mcast_tile)" ]; then $(MAKE) --no-print-directory atpg-setup LEVEL=mcast_tile; fi
	@test -f "$(ATPG_SETUP_$(LEVEL))" || { echo "atpg: no test setup constants at $(ATPG_SETUP_$(LEVEL))"; exit 1; }
	mkdir -p $(ATPG_OUT)
	set -o pipefail; /usr/bin/time -f "atpg $(LEVEL): %e s elapsed, %M kB" $(ATPG_PIN) $(ATPG_BIN) run $(ATPG_COMMON) \
		--setup $(ATPG_SETUP_$(LEVEL)) --seed $(ATPG_SEED) --podem-seconds $(ATPG_PODEM_SECONDS) \
		--backtracks $(ATPG_BACKTRACKS) --retry-backtracks $(ATPG_RETRY_BACKTRACKS) \
		--random-blocks $(ATPG_RANDOM_BLOCKS) --out $(ATPG_OUT) \
		2>&1 | tee $(ATPG_OUT)/atpg.log
	grep -q "^atpg $(LEVEL): stuck-at test coverage" $(ATPG_OUT)/coverage.rpt || { echo "atpg: coverage report incomplete"; exit 1; }

atpg-sample: $(ATPG_BIN) atpg-level
	$(ATPG_PIN) $(ATPG_BIN) sample $(ATPG_COMMON) --setup $(ATPG_SETUP_$(LEVEL)) --patterns $(ATPG_OUT)/patterns.txt \
		--faults $(ATPG_OUT)/faults.tsv --sample-seed $(ATPG_SAMPLE_SEED) --out $(ATPG_OUT)

# Reads the Liberty, the netlists, the chain definitions and the setup constants, traces every chain
# element against its definition and stops at the first disagreement.
atpg-check: $(ATPG_BIN) atpg-level
	@if [ "$(LEVEL)" = mcast_tile ] && [ ! -f "$(ATPG_SETUP_mcast_tile)" ]; then $(MAKE) --no-print-directory atpg-setup LEVEL=mcast_tile; fi
	mkdir -p $(ATPG_OUT)
	$(ATPG_PIN) $(ATPG_BIN) check $(ATPG_COMMON) --setup $(ATPG_SETUP_$(LEVEL)) --out $(ATPG_OUT)

# make atpg-predict LEVEL=... FAULT=ID PATTERN=N prints the single-fault prediction
atpg-predict: $(ATPG_BIN) atpg-level
	@$(ATPG_BIN) predict $(ATPG_COMMON) --setup $(ATPG_SETUP_$(LEVEL)) --patterns $(ATPG_OUT)/patterns.txt \
		--faults $(ATPG_OUT)/faults.tsv --id $(FAULT) --pattern $(PATTERN) --out $(ATPG_OUT)
