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
