# PATTERN SIMULATION
# The final netlists of release 1.2 with the SRAM models, from unknown, with
# the kit's cell models and no timing. Every run starts with the test_setup
# procedure through the TAP.
PSIM_DIR = $(abspath $(BUILD))/psim
PSIM_STAGE ?= 9_eco
PSIM_TOP_NETLIST ?= $(abspath $(BUILD))/top/orfs/results/asap7/mcast_top/base/$(PSIM_STAGE).v
PSIM_TILE_NETLIST ?= $(abspath $(BUILD))/tile/orfs/results/asap7/mcast_tile/base/$(PSIM_STAGE).v
PSIM_TOP_CHAINS ?= $(abspath $(BUILD))/top/views_eco/mcast_top_chains.txt
PSIM_TILE_CHAINS ?= $(abspath $(BUILD))/tile/views_eco/mcast_tile_chains.txt
PSIM_CELLS = $(PSIM_DIR)/cells/asap7_cells.v
# PSIM_MACRO_MODEL=or swaps in macro models that OR a write into the old
# word, and PSIM_DEFINES=-DMACRO_WRITE_BROKEN holds every write enable low.
# Both are for the self-test only.
PSIM_MACRO_MODEL ?= overwrite
ifeq ($(PSIM_MACRO_MODEL),or)
PSIM_SRAM_MODELS = tb/mcast_tb_pkg.sv tb/scan/mcast_fakeram_or.sv
PSIM_DEFINES += -DMACRO_OR_WRITE
else
PSIM_SRAM_MODELS = tb/mcast_tb_pkg.sv tb/fakeram_256x128.sv tb/fakeram7_256x32.sv
endif
PSIM_BENCH = tb/scan/mcast_fault_slow.sv tb/scan/mcast_scan_patterns.sv --top mcast_scan_patterns
PSIM_TOP_DESIGN = rtl/mcast_pkg.sv $(PSIM_CELLS) $(PSIM_TOP_NETLIST) $(PSIM_TILE_NETLIST) $(PSIM_SRAM_MODELS)
PSIM_TOP_BENCH_ARGS = --netlist $(PSIM_TOP_NETLIST) --chains $(PSIM_TOP_CHAINS) \
	--tile-netlist $(PSIM_TILE_NETLIST) --tile-chains $(PSIM_TILE_CHAINS)

# PSIM_LEVEL=mcast_tile runs the tile's patterns on the tile alone, which has
# no TAP, so its setup is the hold values only.
PSIM_LEVEL ?= mcast_top
ifeq ($(PSIM_LEVEL),mcast_tile)
PSIM_DESIGN = rtl/mcast_pkg.sv $(PSIM_CELLS) $(PSIM_TILE_NETLIST)
PSIM_BENCH_ARGS = --netlist $(PSIM_TILE_NETLIST) --module mcast_tile --chains $(PSIM_TILE_CHAINS)
else
PSIM_DESIGN = $(PSIM_TOP_DESIGN)
PSIM_BENCH_ARGS = $(PSIM_TOP_BENCH_ARGS)
endif

# One simulator thread a run. Compilation and elaboration keep a second
# thread busy for the first seconds, so a long shard uses one core and a short
# fault run about one and a half. Four shards or two fault runs side by side
# keep to four threads.
PSIM_THREADS ?= 1
PSIM_JOBS ?= 4
PSIM_RUN = $(SIM_TOOL) sim --threads $(PSIM_THREADS) --build-threads $(PSIM_THREADS) -nospecify $(PSIM_DEFINES)

$(PSIM_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

.PHONY: psim-inputs
psim-inputs:
	@for file in $(PSIM_TOP_NETLIST) $(PSIM_TILE_NETLIST) $(PSIM_TOP_CHAINS) $(PSIM_TILE_CHAINS); do \
		[ -f "$$file" ] || { echo "pattern simulation: no input $$file"; exit 1; }; \
	done

# TEST SETUP CONSTANTS
# The setup alone, then the stored value of every flop and latch in no chain
# (lockup latches and clock gates left out).
PSIM_SETUP_DIR = $(PSIM_DIR)/setup
PSIM_SETUP = $(PSIM_DIR)/test_setup.tsv
PSIM_SETUP_TIMEOUT ?= 300

.PHONY: test-setup-constants
test-setup-constants: psim-inputs $(PSIM_CELLS)
	@mkdir -p $(PSIM_SETUP_DIR)
	python3 scripts/pattern_sim.py bench $(PSIM_TOP_BENCH_ARGS) -o $(PSIM_SETUP_DIR)
	python3 scripts/pattern_sim.py setup-vectors -o $(PSIM_SETUP_DIR)/setup.vec
	@timeout $(PSIM_SETUP_TIMEOUT) $(PSIM_RUN) $(PSIM_TOP_DESIGN) -I $(PSIM_SETUP_DIR) $(PSIM_BENCH) \
		+vectors=$(PSIM_SETUP_DIR)/setup.vec > $(PSIM_SETUP_DIR)/setup.log 2>&1; \
	status=$$?; if [ $$status -ne 0 ] || ! grep -q "^PATTERN_SHARD PASS" $(PSIM_SETUP_DIR)/setup.log; then \
		echo "test-setup-constants: FAIL, exit $$status ($(PSIM_SETUP_DIR)/setup.log)"; \
		grep -m 8 -iE "error|fatal" $(PSIM_SETUP_DIR)/setup.log; exit 1; fi
	python3 scripts/pattern_sim.py setup-tsv $(PSIM_SETUP_DIR)/setup.log -o $(PSIM_SETUP) \
		--run "make test-setup-constants (scripts/pattern_sim.py, tb/scan/mcast_scan_patterns.sv) on $(notdir $(PSIM_TOP_NETLIST)) of mcast_top with $(notdir $(PSIM_TILE_NETLIST)) of mcast_tile"

# PATTERNS
# The set is split into SHARDS blocks, PSIM_JOBS of them side by side, each
# from its own test_setup, and a block unloads each pattern while it loads
# the next.
# Each shard's time-out is PSIM_TIMEOUT_BASE seconds for compilation and the
# setup, plus PSIM_SECONDS_PER_PATTERN for each of its patterns. A top pattern
# took about 0.2 s on the final netlists, and the margin covers a loaded
# machine. PATTERN_FIRST and PATTERN_COUNT pick a slice of the file by
# position.
PATTERNS ?= $(abspath $(BUILD))/atpg/$(PSIM_LEVEL)/patterns.txt
SHARDS ?= 4
PATTERN_FIRST ?= 0
PATTERN_COUNT ?=
PSIM_NAME ?= $(PSIM_LEVEL)
PSIM_RUN_DIR = $(PSIM_DIR)/$(PSIM_NAME)
PSIM_TIMEOUT_BASE ?= 120
PSIM_SECONDS_PER_PATTERN ?= 3
PSIM_PLUSARGS ?=
PSIM_CONSTANTS ?= $(if $(filter mcast_top,$(PSIM_LEVEL)),$(PSIM_SETUP))
PSIM_CACHE = $(PSIM_RUN_DIR)/cache

# Every shard runs twice with the macros' words and read registers overwritten
# after each load: with X in run unknown and with random data in run random,
# whose seed is PSIM_SEED with the shard's number, so that no two shards or
# runs share contents. Only words written in the capture agree between runs.
PSIM_RUNS ?= unknown random
PSIM_SEED ?= 1

# One shard of one run: the run and its vector file as $1 and $2.
define PSIM_SHARD_JOB
name=$$(basename $${2%.vec}); shard=$(PSIM_RUN_DIR)/$$1/$$name; count=$$(grep -c '^capture' $$2); \
limit=$$(( $(PSIM_TIMEOUT_BASE) + $(PSIM_SECONDS_PER_PATTERN) * count )); \
seed=$$(( $(PSIM_SEED) * 1000 + $${name#shard_} )); \
echo "$$1 $$name: $$count patterns, time-out $$limit s, seed $$seed"; \
timeout $$limit $(PSIM_RUN) --cache $(PSIM_CACHE) $(PSIM_DESIGN) -I $(PSIM_RUN_DIR) $(PSIM_BENCH) +vectors=$$2 \
	+macro_contents=$$1 +macro_seed=$$seed $(PSIM_PLUSARGS) > $$shard.log 2>&1; echo $$? > $$shard.status
endef

.PHONY: pattern-sim
pattern-sim: psim-inputs $(PSIM_CELLS) $(if $(filter mcast_top,$(PSIM_LEVEL)),test-setup-constants)
	@[ -f "$(PATTERNS)" ] || { echo "pattern-sim: no patterns $(PATTERNS)"; \
		echo "pattern-sim $(PSIM_LEVEL): FAIL patterns 0 mismatches 0 masked 0"; exit 1; }
	@rm -rf $(PSIM_RUN_DIR) && mkdir -p $(PSIM_RUN_DIR) $(addprefix $(PSIM_RUN_DIR)/,$(PSIM_RUNS))
	@echo "pattern-sim on $(PATTERNS), runs $(PSIM_RUNS)"
	@python3 scripts/pattern_sim.py bench $(PSIM_BENCH_ARGS) --patterns $(PATTERNS) $(if $(PSIM_CONSTANTS),--setup $(PSIM_CONSTANTS)) -o $(PSIM_RUN_DIR) \
		&& python3 scripts/pattern_sim.py vectors $(PATTERNS) --shards $(SHARDS) --first $(PATTERN_FIRST) \
			$(if $(PATTERN_COUNT),--count $(PATTERN_COUNT)) -o $(PSIM_RUN_DIR) \
		|| { echo "pattern-sim $(PSIM_LEVEL): FAIL patterns 0 mismatches 0 masked 0"; exit 1; }
	@start=$$(date +%s); \
	python3 scripts/pattern_sim.py setup-vectors --level $(PSIM_LEVEL) -o $(PSIM_RUN_DIR)/compile.vec > /dev/null; \
	timeout $(PSIM_TIMEOUT_BASE) $(PSIM_RUN) --cache $(PSIM_CACHE) $(PSIM_DESIGN) -I $(PSIM_RUN_DIR) $(PSIM_BENCH) \
		+vectors=$(PSIM_RUN_DIR)/compile.vec > $(PSIM_RUN_DIR)/compile.log 2>&1 \
		|| { echo "pattern-sim: compilation or setup run failed ($(PSIM_RUN_DIR)/compile.log)"; \
		grep -i -m 8 -E "error|fatal" $(PSIM_RUN_DIR)/compile.log; \
		echo "pattern-sim $(PSIM_LEVEL): FAIL patterns 0 mismatches 0 masked 0"; exit 1; }; \
	echo "compiled in $$(( $$(date +%s) - start )) s"; \
	for run in $(PSIM_RUNS); do for vectors in $(PSIM_RUN_DIR)/shard_*.vec; do echo "$$run $$vectors"; done; done \
		| xargs -P $(PSIM_JOBS) -L 1 bash -c '$(PSIM_SHARD_JOB)' job; \
	echo "shards finished in $$(( $$(date +%s) - start )) s"; \
	expect=$$(cat $(PSIM_RUN_DIR)/shard_*.vec | awk '$$1 == "end" { total += $$2 } END { print total + 0 }'); \
	failed=0; for run in $(PSIM_RUNS); do \
		grep -h -i -m 20 -E "error|fatal" $(PSIM_RUN_DIR)/$$run/shard_*.log; \
		python3 scripts/pattern_sim.py verdict $(PSIM_RUN_DIR)/$$run/shard_*.log --module $(PSIM_LEVEL) --run $$run \
			--expect $$expect | tee $(PSIM_RUN_DIR)/$$run/verdict.txt; \
		[ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	done; \
	cat $(PSIM_RUN_DIR)/*/verdict.txt | grep "^pattern-sim $(PSIM_LEVEL)" > $(PSIM_RUN_DIR)/verdict.txt; \
	summary=$$(python3 scripts/pattern_sim.py verdict $(addsuffix /shard_*.log,$(addprefix $(PSIM_RUN_DIR)/,$(PSIM_RUNS))) \
		--module $(PSIM_LEVEL) --expect $$(( expect * $(words $(PSIM_RUNS)) )) | tail -1); \
	echo "$$summary (runs $(PSIM_RUNS) together)" | tee -a $(PSIM_RUN_DIR)/verdict.txt; \
	exit $$failed

# SELF-TEST
# Random loads with the values this bench records as expected, each pattern
# recorded alone after the setup as the fault runs apply it, then copies
# with one expected unload bit flipped, one expected output flipped, two load
# lines swapped, a setup constant flipped and a pattern cut short. The good
# copy must pass and every bad one must fail for the reason given.
PSIM_SELFTEST_DIR = $(PSIM_DIR)/handmade
PSIM_SELFTEST_MAKE = $(MAKE) --no-print-directory pattern-sim SHARDS=2 PSIM_TIMEOUT_BASE=60
PSIM_SELFTEST_CASES = \
	good:PASS \
	flipped_unload:"pattern 1 chain 17 index 400 expected 1 seen 0" \
	flipped_output:"pattern 2 output 1000 expected" \
	swapped_loads:"pattern 2 chain 3 index" \
	bad_constant:"after the setup: u_test.u_test_ctrl.tap_valid" \
	cut_short:"pattern 3 has no end line"

.PHONY: pattern-sim-selftest
pattern-sim-selftest: psim-inputs $(PSIM_CELLS)
	@mkdir -p $(PSIM_SELFTEST_DIR)
	python3 scripts/pattern_handmade.py make --netlist $(PSIM_TOP_NETLIST) --chains $(PSIM_TOP_CHAINS) \
		--count 4 --seed 1 -o $(PSIM_SELFTEST_DIR)/raw.txt
	@$(PSIM_SELFTEST_MAKE) PATTERNS=$(PSIM_SELFTEST_DIR)/raw.txt PSIM_NAME=handmade_record PSIM_PLUSARGS=+record SHARDS=4 \
		PSIM_RUNS=unknown > $(PSIM_SELFTEST_DIR)/record.out 2>&1 || { tail -5 $(PSIM_SELFTEST_DIR)/record.out; exit 1; }
	cat $(PSIM_DIR)/handmade_record/unknown/shard_*.log > $(PSIM_SELFTEST_DIR)/record.log
	python3 scripts/pattern_handmade.py expect $(PSIM_SELFTEST_DIR)/raw.txt $(PSIM_SELFTEST_DIR)/record.log \
		-o $(PSIM_SELFTEST_DIR)/good.txt
	python3 scripts/pattern_handmade.py damage $(PSIM_SELFTEST_DIR)/good.txt --pattern 1 --flip 17 400 \
		-o $(PSIM_SELFTEST_DIR)/flipped_unload.txt
	python3 scripts/pattern_handmade.py damage $(PSIM_SELFTEST_DIR)/good.txt --pattern 2 --flip-output 1000 \
		-o $(PSIM_SELFTEST_DIR)/flipped_output.txt
	python3 scripts/pattern_handmade.py damage $(PSIM_SELFTEST_DIR)/good.txt --pattern 2 --swap 3 4 \
		-o $(PSIM_SELFTEST_DIR)/swapped_loads.txt
	head -n -1 $(PSIM_SELFTEST_DIR)/good.txt > $(PSIM_SELFTEST_DIR)/cut_short.txt
	cp $(PSIM_SELFTEST_DIR)/good.txt $(PSIM_SELFTEST_DIR)/bad_constant.txt
	awk -F '\t' -v OFS='\t' '$$1 ~ /tap_valid/ { $$2 = 1 - $$2 } { print }' $(PSIM_SETUP) > $(PSIM_SELFTEST_DIR)/bad_constant.tsv
	@failed=0; for case in $(PSIM_SELFTEST_CASES); do \
		name=$${case%%:*}; reason=$${case#*:}; reason=$${reason//\"/}; out=$(PSIM_SELFTEST_DIR)/$$name.out; \
		constants=$(PSIM_SETUP); [ $$name = bad_constant ] && constants=$(PSIM_SELFTEST_DIR)/bad_constant.tsv; \
		$(PSIM_SELFTEST_MAKE) PATTERNS=$(PSIM_SELFTEST_DIR)/$$name.txt PSIM_NAME=handmade_$$name \
			PSIM_CONSTANTS=$$constants > $$out 2>&1; status=$$?; \
		if [ "$$reason" = PASS ]; then \
			if [ $$status -eq 0 ]; then echo "$$name: passes: $$(tail -1 $$out)"; \
			else echo "$$name: FAILED on good patterns: $$(tail -1 $$out)"; failed=1; fi; \
		elif [ $$status -eq 0 ]; then echo "$$name: the check passed on a bad input"; failed=1; \
		elif ! grep -q "$$reason" $$out; then echo "$$name: failed, but without '$$reason'"; tail -3 $$out; failed=1; \
		else echo "$$name: fails as it should: $$(grep -m1 "$$reason" $$out | sed 's/^ERROR: [^ ]* //')"; fi; \
	done; \
	echo "pattern-sim-selftest: $$([ $$failed -eq 0 ] && echo PASS || echo FAIL)"; exit $$failed

# MEMORY SELF-TEST
# Random memory patterns whose first frame writes address 0 of both value
# banks of set 0, with the packer's word index, the write addresses and the
# reader's set at 0, so that later pulses can read what was written. Each is
# recorded alone with unknown and with random macro contents, and the
# unknown run's values are expected. Every bad case must mismatch: the write
# enables held low, macro models that OR the write into the old word, and one
# bit expected where only the random run knew it (in the unknown run only).
PSIM_MEMORY_DIR = $(PSIM_DIR)/memory_handmade
PSIM_MEMORY_COUNT ?= 24
PSIM_MEMORY_FORCE = 'u_packer\.write[01]_enable=1' 'u_packer\.write_set\b=0' 'u_packer\.word_index\[=0' \
	'u_packer\.write[01]_address\[=0' 'u_reader\.read[01]_set\b=0' 'u_reader\.value_read_address[01]\[=0'
PSIM_MEMORY_MAKE = $(MAKE) --no-print-directory pattern-sim SHARDS=1 PSIM_TIMEOUT_BASE=60
PSIM_MEMORY_CASES = \
	good:PASS \
	write_broken:"pattern-sim mcast_top: FAIL" \
	or_model:"pattern-sim mcast_top: FAIL" \
	unmasked_unknown:"pattern-sim mcast_top (run unknown): FAIL"

.PHONY: pattern-sim-memory-selftest
pattern-sim-memory-selftest: psim-inputs $(PSIM_CELLS)
	@mkdir -p $(PSIM_MEMORY_DIR)
	python3 scripts/pattern_handmade.py make --netlist $(PSIM_TOP_NETLIST) --chains $(PSIM_TOP_CHAINS) \
		--count $(PSIM_MEMORY_COUNT) --seed 1 --kinds memory,memory_transition --force $(PSIM_MEMORY_FORCE) \
		-o $(PSIM_MEMORY_DIR)/raw.txt
	@for run in unknown random; do \
		$(PSIM_MEMORY_MAKE) PATTERNS=$(PSIM_MEMORY_DIR)/raw.txt PSIM_NAME=memory_record PSIM_RUNS=$$run \
			PSIM_PLUSARGS=+record > $(PSIM_MEMORY_DIR)/record_$$run.out 2>&1 \
			|| { tail -5 $(PSIM_MEMORY_DIR)/record_$$run.out; exit 1; }; \
		cp $(PSIM_DIR)/memory_record/$$run/shard_0.log $(PSIM_MEMORY_DIR)/record_$$run.log; \
	done
	python3 scripts/pattern_handmade.py expect $(PSIM_MEMORY_DIR)/raw.txt $(PSIM_MEMORY_DIR)/record_unknown.log \
		-o $(PSIM_MEMORY_DIR)/good.txt
	python3 scripts/pattern_handmade.py unmask $(PSIM_MEMORY_DIR)/good.txt $(PSIM_MEMORY_DIR)/record_random.log \
		-o $(PSIM_MEMORY_DIR)/unmasked_unknown.txt
	cp $(PSIM_MEMORY_DIR)/good.txt $(PSIM_MEMORY_DIR)/write_broken.txt
	cp $(PSIM_MEMORY_DIR)/good.txt $(PSIM_MEMORY_DIR)/or_model.txt
	@failed=0; for case in $(PSIM_MEMORY_CASES); do \
		name=$${case%%:*}; reason=$${case#*:}; reason=$${reason//\"/}; out=$(PSIM_MEMORY_DIR)/$$name.out; \
		settings=""; [ $$name = write_broken ] && settings="PSIM_DEFINES=-DMACRO_WRITE_BROKEN"; \
		[ $$name = or_model ] && settings="PSIM_MACRO_MODEL=or"; \
		$(PSIM_MEMORY_MAKE) PATTERNS=$(PSIM_MEMORY_DIR)/$$name.txt PSIM_NAME=memory_$$name $$settings > $$out 2>&1; \
		status=$$?; first=$$(grep -m1 -E "ERROR.*(expected|output)" $$out | sed 's/^ERROR: [^ ]* //'); \
		if [ "$$reason" = PASS ]; then \
			if [ $$status -eq 0 ]; then echo "$$name: passes: $$(tail -1 $$out)"; \
			else echo "$$name: FAILED on good patterns: $$(tail -1 $$out)"; failed=1; fi; \
		elif [ $$status -eq 0 ]; then echo "$$name: the check passed on a bad input"; failed=1; \
		elif ! grep -qF "$$reason" $$out; then echo "$$name: failed, but without '$$reason'"; tail -3 $$out; failed=1; \
		else echo "$$name: fails as it should: $$(grep -F "$$reason" $$out | head -1); first: $$first"; \
			grep "^pattern-sim mcast_top (run" $$out | sed "s/^/  /"; fi; \
	done; \
	echo "pattern-sim-memory-selftest: $$([ $$failed -eq 0 ] && echo PASS || echo FAIL)"; exit $$failed

# INJECTED-FAULT SAMPLE
# Each detected fault of the sample runs the setup and the pattern that the
# ATPG names on a netlist with that fault alone, and each chain-test fault
# runs the scan shift flush. A tile fault goes into a renamed copy of the tile
# that only its instance uses. FAULT_JOBS runs go side by side.
SAMPLE ?= $(abspath $(BUILD))/atpg/mcast_top/sample.tsv
FAULT_DIR ?= $(PSIM_DIR)/faults
FAULT_REPORT ?= $(PSIM_DIR)/fault_sample.rpt
FAULT_JOBS ?= 2
FAULT_TIMEOUT ?= 300
FAULT_MINIMUM ?= 50,20,20,20,20
FAULT_TOP_CHAINS = $(abspath $(BUILD))/top/orfs/results/asap7/mcast_top/base/scan_chains.tsv
FAULT_TILE_CHAINS = $(abspath $(BUILD))/tile/orfs/results/asap7/mcast_tile/base/scan_chains.tsv
FAULT_MODELS = $(PSIM_CELLS) tb/fakeram_256x128.sv tb/fakeram7_256x32.sv

# One job: ID and kind (pattern, chain or control) as $1 and $2.
define FAULT_JOB
dir=$(FAULT_DIR)/$$1; \
if [ $$2 = control ]; then files="$(PSIM_TOP_NETLIST) $(PSIM_TILE_NETLIST)"; \
else python3 scripts/fault_inject.py netlist $$dir > $$dir/netlist.log 2>&1 || exit 0; files="-f $$dir/design.f"; fi; \
if [ $$2 = pattern ]; then \
	timeout $(FAULT_TIMEOUT) $(PSIM_RUN) rtl/mcast_pkg.sv $(PSIM_CELLS) $$files $(PSIM_SRAM_MODELS) -I $(FAULT_DIR) \
		$(PSIM_BENCH) +vectors=$$dir/pattern.vec +report_limit=1000000 +macro_contents=unknown > $$dir/sim.log 2>&1; \
else \
	timeout $(FAULT_TIMEOUT) $(PSIM_RUN) rtl/mcast_pkg.sv $(PSIM_CELLS) $$files $(PSIM_SRAM_MODELS) -DSCAN_TOP -I $(FAULT_DIR) \
		tb/scan/mcast_scan_shift.sv --top mcast_scan_shift > $$dir/sim.log 2>&1; \
fi; echo $$? > $$dir/status; rm -f $$dir/top_fault.v $$dir/tile_fault.v; \
echo "$$1 $$2 done, exit $$(cat $$dir/status)"
endef

.PHONY: fault-sample
fault-sample: psim-inputs $(PSIM_CELLS) test-setup-constants
	@for file in $(SAMPLE) $(PATTERNS) $(FAULT_TOP_CHAINS) $(FAULT_TILE_CHAINS); do \
		[ -f $$file ] || { echo "fault-sample: no input $$file"; echo "fault-sample mcast_top: FAIL caught 0 of 0"; exit 1; }; \
	done
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)/control_chain
	python3 scripts/pattern_sim.py bench $(PSIM_TOP_BENCH_ARGS) --patterns $(PATTERNS) --setup $(PSIM_SETUP) -o $(FAULT_DIR)
	python3 scripts/scan_chains.py $(FAULT_TOP_CHAINS) --tile-chains $(FAULT_TILE_CHAINS) --expect 48 \
		-o $(FAULT_DIR)/scan_chains.svh
	python3 scripts/fault_inject.py prepare $(SAMPLE) --patterns $(PATTERNS) --netlist $(PSIM_TOP_NETLIST) \
		--tile-netlist $(PSIM_TILE_NETLIST) --models $(FAULT_MODELS) -o $(FAULT_DIR)
	@echo "control_chain control" >> $(FAULT_DIR)/jobs.txt
	@start=$$(date +%s); \
	xargs -P $(FAULT_JOBS) -L 1 bash -c '$(FAULT_JOB)' job < $(FAULT_DIR)/jobs.txt > $(FAULT_DIR)/jobs.log 2>&1; \
	echo "$$(wc -l < $(FAULT_DIR)/jobs.txt) runs in $$(( $$(date +%s) - start )) s"
	@python3 scripts/fault_inject.py report $(SAMPLE) --output $(FAULT_DIR) --report $(FAULT_REPORT) \
		--minimum $(FAULT_MINIMUM); \
	status=$$?; tail -1 $(FAULT_REPORT); exit $$status

# The hand-made patterns of the pattern self-test and the sites in
# tests/cases/psim/fault_sites.tsv: a first run records what each fault does,
# the detected faults with those fails as prediction must all pass, and a copy
# with five wrong predictions must fail on exactly those five.
FAULT_SELFTEST_SITES = tests/cases/psim/fault_sites.tsv
FAULT_SELFTEST_DIR = $(PSIM_SELFTEST_DIR)/faults
FAULT_SELFTEST_MAKE = $(MAKE) --no-print-directory fault-sample PATTERNS=$(PSIM_SELFTEST_DIR)/good.txt FAULT_MINIMUM=0,0,0 \
	FAULT_DIR=$(FAULT_SELFTEST_DIR)

.PHONY: fault-sample-selftest
fault-sample-selftest:
	@[ -f $(PSIM_SELFTEST_DIR)/good.txt ] || $(MAKE) --no-print-directory pattern-sim-selftest
	@$(FAULT_SELFTEST_MAKE) SAMPLE=$(abspath $(FAULT_SELFTEST_SITES)) FAULT_REPORT=$(PSIM_SELFTEST_DIR)/fault_sites.rpt \
		> $(PSIM_SELFTEST_DIR)/fault_sites.out 2>&1; tail -1 $(PSIM_SELFTEST_DIR)/fault_sites.rpt
	python3 scripts/pattern_handmade.py sample $(FAULT_SELFTEST_SITES) $(FAULT_SELFTEST_DIR) -o $(PSIM_SELFTEST_DIR)/sample_good.tsv
	python3 scripts/pattern_handmade.py damage-sample $(PSIM_SELFTEST_DIR)/sample_good.tsv -o $(PSIM_SELFTEST_DIR)/sample_bad.tsv
	@failed=0; \
	$(FAULT_SELFTEST_MAKE) SAMPLE=$(PSIM_SELFTEST_DIR)/sample_good.tsv FAULT_REPORT=$(PSIM_SELFTEST_DIR)/sample_good.rpt \
		> $(PSIM_SELFTEST_DIR)/sample_good.out 2>&1 \
		&& echo "good sample: passes: $$(tail -1 $(PSIM_SELFTEST_DIR)/sample_good.rpt)" \
		|| { echo "good sample: FAILED: $$(tail -1 $(PSIM_SELFTEST_DIR)/sample_good.rpt)"; failed=1; }; \
	if $(FAULT_SELFTEST_MAKE) SAMPLE=$(PSIM_SELFTEST_DIR)/sample_bad.tsv FAULT_REPORT=$(PSIM_SELFTEST_DIR)/sample_bad.rpt \
		> $(PSIM_SELFTEST_DIR)/sample_bad.out 2>&1; then echo "bad sample: the check passed"; failed=1; fi; \
	flagged=$$(grep -v "^#" $(PSIM_SELFTEST_DIR)/sample_bad.rpt | awk -F '\t' '$$6 ~ /^DEFECT/ { print $$1 }' | sort | tr '\n' ' '); \
	echo "bad sample: $$(tail -1 $(PSIM_SELFTEST_DIR)/sample_bad.rpt), defects reported for $$flagged"; \
	[ "$$flagged" = "c0 s0 s1 t0 x0 " ] || { echo "bad sample: expected defects for c0 s0 s1 t0 x0"; failed=1; }; \
	echo "fault-sample-selftest: $$([ $$failed -eq 0 ] && echo PASS || echo FAIL)"; exit $$failed

# STIL
# The patterns as IEEE 1450-1999 STIL, with the same setup, shift and capture
# cycles as the pattern simulation. The file is generated, never committed.
STIL_FILE ?= $(abspath $(BUILD))/atpg/mcast_top/mcast_top.stil

.PHONY: stil
stil: psim-inputs
	@[ -f "$(PATTERNS)" ] || { echo "stil: no patterns $(PATTERNS)"; exit 1; }
	python3 scripts/stil_writer.py $(PATTERNS) --netlist $(PSIM_TOP_NETLIST) -o $(STIL_FILE)
