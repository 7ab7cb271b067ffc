
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 4

-include tools/tools.mk
-include tools/eco.mk
-include tools/mcast_top.mk
-include tb/tb.mk
-include model/model.mk
-include tools/checks.mk
-include scripts/checks.mk

.PHONY: help
help:
	@echo "make bench        testbench runs on the RTL"
	@echo "make model        protocol model checks (outside CI)"
	@echo "make tile         tile level through the flow"
	@echo "make top          top level through the flow"
	@echo "make signoff      every level to GDS, then the sign-off command and own checks"

# CI
# Bench, coverage, mutants and sign-off configuration at both levels, the tile through global
# placement with its checks, and the early constraint checks at the top.
CI_OUT = $(BUILD)/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-top-early ci-model
ci: ci-function ci-model ci-tile ci-top-early

ci-function:
	mkdir -p $(CI_OUT)
	signoff run signoff/mcast_tile.toml --only $(CI_FUNCTION_CHECKS) -j $(THREADS) --out $(CI_OUT)/function_tile
	signoff run signoff/mcast_top.toml --only $(CI_FUNCTION_CHECKS) -j $(THREADS) --out $(CI_OUT)/function_top

ci-model:
	python3 model/mcast_ref.py --self-test

ci-top-early:
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/mcast_top.toml --early $(BUILD)/top/synth/mcast_top.v --out $(CI_OUT)/early_top

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command at each level,
# then the project's own checks. Each step runs even when an earlier one
# failed, and the target fails if any did.
.PHONY: signoff
signoff:
	@failed=""; \
	for step in tile "LEVEL=mcast_tile signoff-full" top "LEVEL=mcast_top signoff-full" checks-sim checks-fig; do \
		echo "== make $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed [$$step]"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
