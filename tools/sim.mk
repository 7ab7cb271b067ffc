# BENCH IN VERILATOR
# The same options as the sign-off build, so a run here repeats there.
TB_VERILATOR := $(TB_BUILD)/verilator
TB_SEED ?= 1

.PHONY: bench bench-build bench-sim

bench-build: $(TB_VERILATOR)/mcast_tb

$(TB_VERILATOR)/mcast_tb: $(TB_RTL) $(TB_MODELS) $(TB_BENCH) $(TB_DESIGN)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -DFUNCTIONAL --x-initial unique --x-assign unique -j $(THREADS) \
	  --top-module mcast_tb --Mdir $(@D) -o mcast_tb \
	  $(TB_RTL) $(TB_BENCH) $(TB_MODELS) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

bench: $(TB_VERILATOR)/mcast_tb $(TB_RUNS)
	@status=0; while read -r args; do \
	  name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s.%N); \
	  $(TB_VERILATOR)/mcast_tb +verilator+seed+1 $$args +period_ns=$(TB_PERIOD) > $(TB_BUILD)/run.$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v '^- \|^FIGURE' $(TB_BUILD)/run.$$name.log | grep -v '^\s*$$' | tail -1); \
	  printf '%-28s %6.1f s  %s\n' "$$name" "$$seconds" "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done < $(TB_RUNS); exit $$status

# BENCH IN POPPY
# Four-state runs with the bench's own clock gate model in place of the kit's cell.
bench-sim: $(TB_RUNS)
	@mkdir -p $(TB_BUILD)/poppy
	@printf '%s\n' $(TB_RTL) $(TB_BENCH) $(TB_MODELS) > $(TB_BUILD)/poppy/files.f
	@status=0; while read -r args; do \
	  name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  poppy sim -f $(TB_BUILD)/poppy/files.f --top mcast_tb --seed $(TB_SEED) --threads $(THREADS) --build-threads $(THREADS) \
	    $$args +period_ns=$(TB_PERIOD) > $(TB_BUILD)/poppy/run.$$name.log 2>&1 || true; \
	  verdict=$$(grep -v '^FIGURE' $(TB_BUILD)/poppy/run.$$name.log | grep -v '^\s*$$' | tail -1); \
	  printf '%-28s %s\n' "$$name" "$$verdict"; \
	  grep -q '^BENCH PASS' $(TB_BUILD)/poppy/run.$$name.log || status=1; \
	done < $(TB_RUNS); exit $$status

# READY CHECK
# The release 1.2 bench with the checker of eco/tb_ready_check.patch bound in,
# which reads every ready register at each release of the synchronized reset.
# Sign-off's bench refuses a bench that reaches inside the design, so the
# checker has its own build here. It is compiled at -O0, because the bench's
# largest function took 19 minutes to compile at the default -Os, and the whole
# build takes under 2 minutes at -O0.
# Every run must pass and see at least one release. The self-test forces each
# ready register high before the first release of the reset run, and each such
# run must fail with the checker's message.
READY_CHECK_DESIGN := designs/mcast_top_eco.json
READY_CHECK_BUILD = $(BUILD)/ready_check
READY_CHECK_JSON = python3 -c 'import json; design = json.load(open("$(READY_CHECK_DESIGN)")); print($(1))'
READY_CHECK_SRC = $(BUILD)/eco/src
READY_CHECK_FILES = $(shell $(call READY_CHECK_JSON," ".join(design["files"] + design["bench"]["files"]))) \
	$(READY_CHECK_SRC)/tb/mcast_ready_check.sv
READY_CHECK_PERIOD = $(shell $(call READY_CHECK_JSON,design["clocks"][0]["period_ns"]))
READY_CHECK_REGISTERS = u_ingress.act_ready u_axi_regs.write_ready u_axi_regs.read_ready \
	$(foreach tile,0 1 2 3 4 5 6 7,u_tile_$(tile).ready)

.PHONY: ready-check ready-check-selftest

$(READY_CHECK_BUILD)/mcast_tb: $(READY_CHECK_SRC)/applied.txt $(TB_MODELS) $(READY_CHECK_DESIGN)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -DFUNCTIONAL --x-initial unique --x-assign unique -j $(THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	  --top-module mcast_tb --Mdir $(@D) -o mcast_tb \
	  $(READY_CHECK_FILES) $(TB_MODELS) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

ready-check: $(READY_CHECK_BUILD)/mcast_tb
	@$(call READY_CHECK_JSON,"\n".join(design["bench"]["plusargs"])) > $(READY_CHECK_BUILD)/runs.txt
	@status=0; while read -r args; do \
	  name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  log=$(READY_CHECK_BUILD)/run.$$name.log; \
	  $(READY_CHECK_BUILD)/mcast_tb +verilator+seed+1 $$args +period_ns=$(READY_CHECK_PERIOD) > $$log 2>&1; \
	  summary=$$(grep '^ready_check: [0-9]* reset releases' $$log); \
	  printf '%-24s %-12s %s\n' "$$name" "$$(grep -m1 '^BENCH ' $$log)" "$${summary:-ready_check: no summary}"; \
	  grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL\|^%Error' $$log || status=1; \
	  echo "$$summary" | grep -q '^ready_check: [1-9][0-9]* reset releases, [0-9]* tile releases, 0 violations$$' || status=1; \
	done < $(READY_CHECK_BUILD)/runs.txt; \
	if [ $$status -eq 0 ]; then echo "ready-check: PASS"; else echo "ready-check: FAIL"; fi; exit $$status

ready-check-selftest: $(READY_CHECK_BUILD)/mcast_tb
	@status=0; for register in $(READY_CHECK_REGISTERS); do \
	  log=$(READY_CHECK_BUILD)/selftest.$$register.log; \
	  $(READY_CHECK_BUILD)/mcast_tb +verilator+seed+1 +test=reset +ready_check_force=$$register \
	    +period_ns=$(READY_CHECK_PERIOD) > $$log 2>&1; \
	  message=$$(grep -m1 "^ERROR cycle [0-9]*: ready_check: $$register read" $$log); \
	  printf '%-24s %-28s %s\n' "$$register" "$$(grep -m1 '^BENCH ' $$log)" "$${message:-no message from the checker}"; \
	  [ -n "$$message" ] && grep -q '^BENCH FAIL' $$log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "ready-check-selftest: PASS, every forced register failed its run"; \
	else echo "ready-check-selftest: FAIL"; fi; exit $$status
