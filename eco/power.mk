# POWER RECOVERY
# The power stage (make tile-power, make top-power) writes 10_power beside
# 9_eco at each level and its hand-off views into views_power. The targets
# here run release 1.4's production test and own checks on those results, in
# folders of their own, so that the ECO's results and tests stay as they are.
POWER_TEST_STAGE = 10_power
POWER_TILE_RESULTS = $(abspath $(BUILD))/tile/orfs/results/asap7/mcast_tile/base
POWER_TOP_RESULTS = $(abspath $(BUILD))/top/orfs/results/asap7/mcast_top/base
POWER_TILE_HANDOFF = $(abspath $(BUILD))/tile/views_power
POWER_TOP_HANDOFF = $(abspath $(BUILD))/top/views_power

# PRODUCTION TEST OF THE POWER NETLISTS
# test-eco's steps with every input and output moved to the power release.
# The two settings in quotes name LEVEL and PSIM_LEVEL, which each step
# resolves for itself.
POWER_TEST_ATPG_DIR = $(abspath $(BUILD))/atpg_power
POWER_TEST_PSIM_DIR = $(abspath $(BUILD))/psim_power
POWER_TEST_VIEW_DIR = $(POWER_TOP_HANDOFF)/test
POWER_TEST_SETTINGS = ATPG_DIR=$(POWER_TEST_ATPG_DIR) \
	ATPG_TOP_NETLIST=$(POWER_TOP_RESULTS)/$(POWER_TEST_STAGE).v \
	ATPG_TILE_NETLIST=$(POWER_TILE_RESULTS)/$(POWER_TEST_STAGE).v \
	ATPG_TOP_CHAINS=$(POWER_TOP_HANDOFF)/mcast_top_chains.txt \
	ATPG_TILE_CHAINS=$(POWER_TILE_HANDOFF)/mcast_tile_chains.txt \
	ATPG_SETUP_mcast_top=$(POWER_TEST_PSIM_DIR)/test_setup.tsv \
	PSIM_DIR=$(POWER_TEST_PSIM_DIR) PSIM_STAGE=$(POWER_TEST_STAGE) \
	PSIM_TOP_CHAINS=$(POWER_TOP_HANDOFF)/mcast_top_chains.txt \
	PSIM_TILE_CHAINS=$(POWER_TILE_HANDOFF)/mcast_tile_chains.txt \
	'PATTERNS=$(POWER_TEST_ATPG_DIR)/$$(PSIM_LEVEL)/patterns.txt' \
	SAMPLE=$(POWER_TEST_ATPG_DIR)/mcast_top/sample.tsv \
	STIL_FILE=$(POWER_TEST_ATPG_DIR)/mcast_top/mcast_top.stil \
	UDCHECK_DIR=$(abspath $(BUILD))/udcheck_power UDCHECK_STAGE=$(POWER_TEST_STAGE) \
	'UDCHECK_ATPG_DIR=$(POWER_TEST_ATPG_DIR)/$$(LEVEL)' \
	UDCHECK_SETUP_mcast_top=$(POWER_TEST_PSIM_DIR)/test_setup.tsv \
	UDCHECK_SETUP_mcast_tile=$(POWER_TEST_ATPG_DIR)/mcast_tile/test_setup.tsv \
	TEST_VIEW_DIR=$(POWER_TEST_VIEW_DIR)

.PHONY: test-power test-power-step test-power-views-commit
test-power:
	@failed=""; \
	for step in $(TEST_STEPS); do \
		echo "== make $$step"; \
		$(MAKE) --no-print-directory $(POWER_TEST_SETTINGS) $$step || failed="$$failed [$$step]"; \
	done; \
	if [ -n "$$failed" ]; then echo "test-power: failed:$$failed"; exit 1; fi; \
	echo "test-power: passed"

# One test target on the power release, for example
# make test-power-step STEP='pattern-sim PATTERN_FIRST=0 PATTERN_COUNT=10'
test-power-step:
	@[ -n "$(STEP)" ] || { echo "test-power-step: no STEP given"; exit 1; }
	$(MAKE) --no-print-directory $(POWER_TEST_SETTINGS) $(STEP)

test-power-views-commit:
	mkdir -p views/power/mcast_top
	cp $(POWER_TEST_VIEW_DIR)/mcast_top_test_summary.txt $(POWER_TEST_VIEW_DIR)/mcast_top_stil_excerpt.stil views/power/mcast_top/
	git status --short views/power

# OWN CHECKS OF THE POWER NETLISTS
# checks-eco's checks on the power netlists with the power views, and the
# SLVT count of each level against release 1.4's netlist.
POWER_CHECK_SETTINGS = FINAL_STAGE=$(POWER_TEST_STAGE) CHECK_DIR=$(abspath $(BUILD))/checks_fig_power \
	SIM_CHECK_DIR=$(abspath $(BUILD))/checks_power \
	CHECK_TILE_LEF=$(POWER_TILE_HANDOFF)/mcast_tile.lef \
	PATH_TILE_VIEWS=$(POWER_TILE_HANDOFF) \
	sim_netlist_synth_mcast_tile=$(abspath $(BUILD))/eco/tile/synth/mcast_tile.v \
	sim_netlist_synth_mcast_top=$(abspath $(BUILD))/eco/top/synth/mcast_top.v \
	SIM_RTL_mcast_tile="$(call ECO_JSON_FILES,mcast_tile)" SIM_RTL_mcast_top="$(call ECO_JSON_FILES,mcast_top)"

.PHONY: checks-power vt-count power-readback
checks-power: eco-src
	@failed=""; \
	$(MAKE) --no-print-directory checks-sim $(POWER_CHECK_SETTINGS) || failed="$$failed checks-sim"; \
	$(MAKE) --no-print-directory checks-fig $(POWER_CHECK_SETTINGS) || failed="$$failed checks-fig"; \
	for level in mcast_tile mcast_top; do \
		$(MAKE) --no-print-directory vt-count LEVEL=$$level $(POWER_CHECK_SETTINGS) || failed="$$failed vt-count:$$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-power: failed:$$failed"; exit 1; fi; \
	echo "checks-power: passed"

# SLVT COUNT
# The final netlist may hold no more SLVT cells than release 1.4's. A count
# and not a share, because removed buffers shrink the share's denominator.
VT_REFERENCE_STAGE ?= 9_eco
VT_REFERENCE ?= $(CHECK_RESULTS_$(LEVEL))/$(VT_REFERENCE_STAGE).v

vt-count:
	python3 scripts/vt_share.py $(VT_NETLIST) --top $(LEVEL) $(foreach macro,$(VT_MACROS_$(LEVEL)),--macro $(macro)) \
		--reference $(VT_REFERENCE)

# The power release's hand-off read back from its views
power-readback:
	$(MAKE) --no-print-directory handoff-readback CHECK_DIR=$(abspath $(BUILD))/checks_fig_power \
		READBACK_TILE=$(POWER_TILE_HANDOFF) READBACK_TOP=$(POWER_TOP_HANDOFF)

# SIGN-OFF OF THE POWER CONFIGURATIONS
# SIGNOFF_POWER_ARGS passes --release or --record. The own checks' planted
# faults read the placed DEF as well.
.PHONY: signoff-power-level record-power tile-signoff-and-top-power test-and-checks-power
signoff-power-level: $(PLACED_DEF)
	$(SIGNOFF) run signoff/$(LEVEL)_power.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_POWER_ARGS)

# The tile goes first, since the top's levels check reads the tile's run.
record-power:
	$(MAKE) --no-print-directory LEVEL=mcast_tile signoff-power-level SIGNOFF_POWER_ARGS=--record
	$(MAKE) --no-print-directory LEVEL=mcast_top signoff-power-level SIGNOFF_POWER_ARGS=--record

# The tile's sign-off reads only the tile's results, so it runs beside the
# top's power stage, into its own log.
tile-signoff-and-top-power:
	@mkdir -p $(RELEASE_LOGS)
	@$(MAKE) --no-print-directory LEVEL=mcast_tile signoff-power-level > $(RELEASE_LOGS)/tile-power-signoff.log 2>&1 & tile_job=$$!; \
	$(MAKE) --no-print-directory top-power; top_status=$$?; \
	wait $$tile_job; tile_status=$$?; \
	tail -1 $(RELEASE_LOGS)/tile-power-signoff.log; \
	echo "tile power sign-off exit $$tile_status, top-power exit $$top_status (tile log in $(RELEASE_LOGS))"; \
	[ $$tile_status -eq 0 ] && [ $$top_status -eq 0 ]

test-and-checks-power:
	@mkdir -p $(RELEASE_LOGS)
	@$(MAKE) --no-print-directory test-power > $(RELEASE_LOGS)/test-power.log 2>&1 & test_job=$$!; \
	$(MAKE) --no-print-directory checks-power > $(RELEASE_LOGS)/checks-power.log 2>&1; checks_status=$$?; \
	wait $$test_job; test_status=$$?; \
	grep -E "^(== |atpg |pattern-sim |fault-sample |undetectable-check |stil|test-power)" $(RELEASE_LOGS)/test-power.log; \
	tail -3 $(RELEASE_LOGS)/checks-power.log; \
	echo "test-power exit $$test_status, checks-power exit $$checks_status (logs in $(RELEASE_LOGS))"; \
	[ $$test_status -eq 0 ] && [ $$checks_status -eq 0 ]

# COMMITTED VIEWS OF THE POWER STAGE
# The folder of each level is cleared first, so test-power-views-commit
# follows this target.
.PHONY: power-views-commit
power-views-commit:
	$(foreach level,mcast_tile mcast_top,\
		mkdir -p views/power/$(level) && rm -f views/power/$(level)/$(level)* && \
		cp $(addprefix $(BUILD)/$(patsubst mcast_%,%,$(level))/views_power/,$(call committed_views,$(level))) views/power/$(level)/ && ) true
	git status --short views/power

# CI
# Both power configurations are read, and their lock and design checks run on
# the patched sources, which needs no layout.
CI_POWER_CHECKS ?= lock,design

.PHONY: ci-power
ci-power: eco-src
	mkdir -p $(CI_OUT)
	$(SIGNOFF) validate signoff/mcast_tile_power.toml
	$(SIGNOFF) validate signoff/mcast_top_power.toml
	$(SIGNOFF) run signoff/mcast_tile_power.toml --only $(CI_POWER_CHECKS) -j $(THREADS) --out $(CI_OUT)/power_tile
	$(SIGNOFF) run signoff/mcast_top_power.toml --only $(CI_POWER_CHECKS) -j $(THREADS) --out $(CI_OUT)/power_top
