
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 4

-include tools/tools.mk
-include tools/eco.mk
-include tools/mcast_top.mk
-include tb/tb.mk
-include model/model.mk
-include formal/formal.mk
-include eco/eco.mk
-include tools/change.mk
-include tools/power.mk
-include tools/checks.mk
-include scripts/checks.mk
-include scripts/atpg/atpg.mk
-include scripts/undetectable.mk
-include tools/patterns.mk
-include eco/power.mk

.PHONY: help
help:
	@echo "make bench        testbench runs on the RTL"
	@echo "make model        protocol model checks (outside CI)"
	@echo "make prove-reader the reader's issue head proved, with its covers and fault runs (outside CI)"
	@echo "make tile         tile level through the flow"
	@echo "make top          top level through the flow"
	@echo "make signoff      release 1.4: release 1.1 rebuilt, both ECOs, production test, sign-off and own checks"
	@echo "make signoff-power release 1.4's stages, the power stage, its production test, sign-off and own checks"
	@echo "make test-eco     production test of the ECO netlists: setup, ATPG, pattern simulation, samples, STIL"
	@echo "make test-power   the same production test on the power netlists"
	@echo "make checks-power own checks on the power netlists, with the SLVT count against release 1.4"
	@echo "make signoff-1.1  release 1.1 to GDS at every level, its sign-off and own checks"
	@echo "make record       both levels' whole sign-off on the build, figures into runs/signoff.csv"
	@echo "make record-power the same for the power configurations"
	@echo "make handoff      a level's hand-off views from its final database (LEVEL=...)"
	@echo "make views-commit copy both levels' text views from the build into views/"
	@echo "make power-views-commit       copy both levels' power views from the build into views/power/"
	@echo "make test-power-views-commit  copy the power release's test summary and STIL excerpt into views/power/"

# CI
# Sign-off configuration and bench at both levels on release 1.1's RTL, bench,
# coverage and mutants on the delivered RTL, the power configurations read, the
# tile through global placement with its checks, and the early constraint
# checks at the top.
CI_OUT = $(BUILD)/ci
CI_FUNCTION_CHECKS ?= lock,design,bench

.PHONY: ci ci-function ci-eco ci-top-early ci-model ci-test
ci: ci-function ci-eco ci-power ci-model ci-test ci-tile ci-top-early

ci-function:
	mkdir -p $(CI_OUT)
	signoff run signoff/mcast_tile.toml --only $(CI_FUNCTION_CHECKS) -j $(THREADS) --out $(CI_OUT)/function_tile
	signoff run signoff/mcast_top.toml --only $(CI_FUNCTION_CHECKS) -j $(THREADS) --out $(CI_OUT)/function_top

# The delivered RTL and bench, the patched copy of rtl/ and tb/. Coverage and
# mutants run here in place of release 1.1's, because both sets together
# would take CI past its 20 minutes, and rtl/ and tb/ stay frozen at
# release 1.1.
CI_ECO_CHECKS ?= lock,design,bench,coverage,mutants

ci-eco: eco-src
	mkdir -p $(CI_OUT)
	signoff run signoff/mcast_tile_eco.toml --only $(CI_ECO_CHECKS) -j $(THREADS) --out $(CI_OUT)/eco_tile
	signoff run signoff/mcast_top_eco.toml --only $(CI_ECO_CHECKS) -j $(THREADS) --out $(CI_OUT)/eco_top
	$(MAKE) --no-print-directory ready-check ready-check-selftest

# The ATPG's own cases and the undetectable-claim check's small cases
ci-test:
	$(MAKE) --no-print-directory atpg-tests
	$(MAKE) --no-print-directory undetectable-cases

ci-model:
	python3 model/mcast_ref.py --self-test

ci-top-early:
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/mcast_top.toml --early $(BUILD)/top/synth/mcast_top.v --out $(CI_OUT)/early_top

# COMMITTED VIEWS
# The text views that integration reads are kept in views/ and refreshed from
# the last hand-off (make handoff, or make signoff) with make views-commit.
# Sign-off's rebuilt check compares them with the build.
COMMITTED_MODES_mcast_tile = func shift capture
COMMITTED_MODES_mcast_top = func shift capture bist
committed_views = $(1).lef $(foreach corner,SS TT FF,$(1)_$(corner).lib) \
	$(foreach mode,$(COMMITTED_MODES_$(1)),$(1)_$(mode).sdc) $(1)_chains.txt

.PHONY: views-commit eco-views-commit
eco-views-commit:
	$(foreach level,mcast_tile mcast_top,\
		mkdir -p views/eco/$(level) && rm -f views/eco/$(level)/$(level)* && \
		cp $(addprefix $(BUILD)/$(patsubst mcast_%,%,$(level))/views_eco/,$(call committed_views,$(level))) views/eco/$(level)/ && ) true
	git status --short views/eco

views-commit:
	$(foreach level,mcast_tile mcast_top,\
		mkdir -p views/$(level) && rm -f views/$(level)/$(level)* && \
		cp $(addprefix $(BUILD)/$(patsubst mcast_%,%,$(level))/views/,$(call committed_views,$(level))) views/$(level)/ && ) true
	git status --short views

# SIGN-OFF OF RELEASE 1.1
# Every level from a clean checkout to GDS, the sign-off command at each level,
# then the project's own checks. Each step runs even when an earlier one
# failed, and the target fails if any did.
.PHONY: signoff signoff-1.1 signoff-power
signoff-1.1:
	@failed=""; \
	for step in tile "LEVEL=mcast_tile signoff-full" top "LEVEL=mcast_top signoff-full" checks-sim checks-fig; do \
		echo "== make $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed [$$step]"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# SIGN-OFF OF THE POWER STAGE
# Release 1.4's stages and views as in signoff, then the tile's power
# stage, then the tile's power sign-off beside the top's power stage. The
# production test and the own checks on the power netlists run side by side,
# and the top's power sign-off follows, since its planted faults read the
# patterns. Each step runs even when an earlier one failed, and the target
# fails if any did (eco/power.mk).
signoff-power:
	@failed=""; \
	for step in tile top tile-eco top-eco tile-power tile-signoff-and-top-power test-and-checks-power \
		"LEVEL=mcast_top signoff-power-level"; do \
		echo "== make $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed [$$step]"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# SIGN-OFF OF RELEASE 1.4
# Release 1.1 is rebuilt from a clean checkout, then each level's ECO runs on
# its final database, the tile first, and the tile's sign-off runs beside the
# top's ECO. After the top's ECO the production test
# and the own checks on the ECO netlists run side by side, each into its own
# log, and the top's sign-off follows, since its planted faults read the
# patterns. Each step runs even when an earlier one failed, and the target
# fails if any did.
ECO_JSON_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1)_eco.json"))["files"]))')
ECO_CHECK_SETTINGS = FINAL_STAGE=9_eco CHECK_DIR=$(abspath $(BUILD))/checks_fig_eco \
	SIM_CHECK_DIR=$(abspath $(BUILD))/checks_eco \
	CHECK_TILE_LEF=$(abspath $(BUILD))/tile/views_eco/mcast_tile.lef \
	PATH_TILE_VIEWS=$(abspath $(BUILD))/tile/views_eco \
	sim_netlist_synth_mcast_tile=$(abspath $(BUILD))/eco/tile/synth/mcast_tile.v \
	sim_netlist_synth_mcast_top=$(abspath $(BUILD))/eco/top/synth/mcast_top.v \
	SIM_RTL_mcast_tile="$(call ECO_JSON_FILES,mcast_tile)" SIM_RTL_mcast_top="$(call ECO_JSON_FILES,mcast_top)"
RELEASE_LOGS = $(abspath $(BUILD))/release_logs

.PHONY: checks-eco signoff-eco-level test-and-checks
signoff:
	@failed=""; \
	for step in tile top tile-eco tile-signoff-and-top-eco test-and-checks "LEVEL=mcast_top signoff-eco-level"; do \
		echo "== make $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed [$$step]"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# The tile's sign-off reads only the tile's results, so it runs beside the
# top's ECO, into its own log.
.PHONY: tile-signoff-and-top-eco
tile-signoff-and-top-eco:
	@mkdir -p $(RELEASE_LOGS)
	@$(MAKE) --no-print-directory LEVEL=mcast_tile signoff-eco-level > $(RELEASE_LOGS)/tile-signoff.log 2>&1 & tile_job=$$!; \
	$(MAKE) --no-print-directory top-eco; top_status=$$?; \
	wait $$tile_job; tile_status=$$?; \
	tail -1 $(RELEASE_LOGS)/tile-signoff.log; \
	echo "tile sign-off exit $$tile_status, top-eco exit $$top_status (tile log in $(RELEASE_LOGS))"; \
	[ $$tile_status -eq 0 ] && [ $$top_status -eq 0 ]

test-and-checks:
	@mkdir -p $(RELEASE_LOGS)
	@$(MAKE) --no-print-directory test-eco > $(RELEASE_LOGS)/test-eco.log 2>&1 & test_job=$$!; \
	$(MAKE) --no-print-directory checks-eco > $(RELEASE_LOGS)/checks-eco.log 2>&1; checks_status=$$?; \
	wait $$test_job; test_status=$$?; \
	grep -E "^(== |atpg |pattern-sim |fault-sample |undetectable-check |stil|test-eco)" $(RELEASE_LOGS)/test-eco.log; \
	tail -3 $(RELEASE_LOGS)/checks-eco.log; \
	echo "test-eco exit $$test_status, checks-eco exit $$checks_status (logs in $(RELEASE_LOGS))"; \
	[ $$test_status -eq 0 ] && [ $$checks_status -eq 0 ]

# The own checks' planted faults read the placed DEF as well.
signoff-eco-level: $(PLACED_DEF)
	signoff run signoff/$(LEVEL)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ECO_ARGS)

# The hand-off of release 1.2 read back from the ECO views
.PHONY: eco-readback
eco-readback:
	$(MAKE) --no-print-directory handoff-readback CHECK_DIR=$(abspath $(BUILD))/checks_fig_eco \
		READBACK_TILE=$(abspath $(BUILD))/tile/views_eco READBACK_TOP=$(abspath $(BUILD))/top/views_eco

checks-eco: eco-src
	@failed=""; \
	$(MAKE) --no-print-directory checks-sim $(ECO_CHECK_SETTINGS) || failed="$$failed checks-sim"; \
	$(MAKE) --no-print-directory checks-fig $(ECO_CHECK_SETTINGS) || failed="$$failed checks-fig"; \
	if [ -n "$$failed" ]; then echo "checks-eco: failed:$$failed"; exit 1; fi; \
	echo "checks-eco: passed"

# PRODUCTION TEST OF RELEASE 1.3
# The test setup simulated on the ECO netlists, the ATPG of the flat top and
# of the tile alone, every pattern through the protocol, the sampled class
# claims injected or proved, the STIL and the test views. Each step runs even
# when an earlier one failed.
TEST_VIEW_DIR = $(abspath $(BUILD))/top/views_eco/test
TEST_STEPS = test-setup-constants "atpg LEVEL=mcast_top" "atpg LEVEL=mcast_tile" "atpg-sample LEVEL=mcast_top" \
	pattern-sim fault-sample "undetectable-check LEVEL=mcast_top" stil handoff-test

.PHONY: test-eco handoff-test test-views-commit
test-eco:
	@failed=""; \
	for step in $(TEST_STEPS); do \
		echo "== make $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed [$$step]"; \
	done; \
	if [ -n "$$failed" ]; then echo "test-eco: failed:$$failed"; exit 1; fi; \
	echo "test-eco: passed"

# The fault lists, coverage reports, patterns and STIL as hand-off views, with
# the coverage summary and a STIL excerpt that views/eco keeps.
handoff-test:
	python3 scripts/test_views.py --top $(ATPG_DIR)/mcast_top --tile $(ATPG_DIR)/mcast_tile \
		--stil $(STIL_FILE) -o $(TEST_VIEW_DIR)

test-views-commit:
	cp $(TEST_VIEW_DIR)/mcast_top_test_summary.txt $(TEST_VIEW_DIR)/mcast_top_stil_excerpt.stil views/eco/mcast_top/
	git status --short views/eco

# RECORD
# After a change that moves the figures, both levels' whole sign-off runs on
# the build as it stands and writes them into runs/signoff.csv. The tile goes
# first, since the top's levels check reads the tile's run.
.PHONY: record
record:
	$(MAKE) --no-print-directory LEVEL=mcast_tile signoff-record
	$(MAKE) --no-print-directory LEVEL=mcast_top signoff-record

# The same for the ECO configurations of release 1.2
.PHONY: record-eco
record-eco:
	$(MAKE) --no-print-directory LEVEL=mcast_tile signoff-eco-level SIGNOFF_ECO_ARGS=--record
	$(MAKE) --no-print-directory LEVEL=mcast_top signoff-eco-level SIGNOFF_ECO_ARGS=--record
