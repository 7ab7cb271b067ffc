# UNDETECTABLE FAULTS
# Every sampled fault that the ATPG calls tied, blocked or redundant is proved
# undetectable by equivalence of the good and faulty capture logic, built from
# the kit's Verilog cell models and proved by ABC.
UDCHECK_DIR = $(abspath $(BUILD))/udcheck
UDCHECK_STAGE ?= 9_eco
UDCHECK_THREADS ?= 2
UDCHECK_BUDGET ?= 900
UDCHECK_ATPG_DIR = $(abspath $(BUILD))/atpg/$(LEVEL)
UDCHECK_SAMPLE ?= $(UDCHECK_ATPG_DIR)/sample.tsv
# faults added from the fault list for each class, model, kind of proof and clock-network class
UDCHECK_DRAW ?= 5
UDCHECK_DRAW_SEED ?= 1
UDCHECK_SETUP_mcast_top = $(abspath $(BUILD))/psim/test_setup.tsv
UDCHECK_SETUP_mcast_tile = $(abspath $(BUILD))/atpg/mcast_tile/test_setup.tsv
UDCHECK_SETUP ?= $(UDCHECK_SETUP_$(LEVEL))
UDCHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
UDCHECK_TILE_RESULTS = $(abspath $(BUILD))/tile/orfs/results/asap7/mcast_tile/base
UDCHECK_TOP_RESULTS = $(abspath $(BUILD))/top/orfs/results/asap7/mcast_top/base

# The tile takes its reset from the top's synchronizer, which the setup holds
# released, so the tile alone is checked with rst_n held high.
UDCHECK_HOLD_mcast_top = scan_en=0 rst_n=1 trst_n=1 tck=0
UDCHECK_HOLD_mcast_tile = scan_en=0 rst_n=1

UDCHECK_DESIGN_mcast_tile = --netlist $(UDCHECK_TILE_RESULTS)/$(UDCHECK_STAGE).v --top mcast_tile \
	--chains $(UDCHECK_TILE_RESULTS)/scan_chains.tsv
UDCHECK_DESIGN_mcast_top = --netlist $(UDCHECK_TOP_RESULTS)/$(UDCHECK_STAGE).v --top mcast_top \
	--chains $(UDCHECK_TOP_RESULTS)/scan_chains.tsv \
	--sub-netlist mcast_tile=$(UDCHECK_TILE_RESULTS)/$(UDCHECK_STAGE).v \
	--sub-chains mcast_tile=$(UDCHECK_TILE_RESULTS)/scan_chains.tsv \
	--macro-lef $(UDCHECK_PLATFORM)/lef/fakeram_256x128.lef --macro-lef $(UDCHECK_PLATFORM)/lef/fakeram7_256x32.lef

UDCHECK = python3 scripts/undetectable_check.py --cell-models $(UDCHECK_PLATFORM)/verilog/stdcell \
	--threads $(UDCHECK_THREADS) --budget $(UDCHECK_BUDGET)

.PHONY: undetectable-check undetectable-cases undetectable-cases-tile undetectable-cases-top
undetectable-check:
	@command -v yosys-abc >/dev/null || { echo "undetectable-check $(LEVEL): FAIL, yosys-abc not found"; exit 1; }
	@[ -n "$(UDCHECK_DESIGN_$(LEVEL))" ] || { echo "undetectable-check: no design for LEVEL=$(LEVEL)"; exit 1; }
	mkdir -p $(UDCHECK_DIR)/$(LEVEL)
	$(UDCHECK) $(UDCHECK_DESIGN_$(LEVEL)) --setup $(UDCHECK_SETUP) --sample $(UDCHECK_SAMPLE) \
		--faults $(UDCHECK_ATPG_DIR)/faults.tsv --draw $(UDCHECK_DRAW) --draw-seed $(UDCHECK_DRAW_SEED) \
		--patterns $(UDCHECK_ATPG_DIR)/patterns.txt \
		--hold $(UDCHECK_HOLD_$(LEVEL)) --out $(UDCHECK_DIR)/$(LEVEL) --report $(UDCHECK_DIR)/$(LEVEL).rpt \
		> $(UDCHECK_DIR)/$(LEVEL).log 2>&1; status=$$?; tail -1 $(UDCHECK_DIR)/$(LEVEL).rpt; exit $$status

# SMALL CASES
# Each case file lists faults whose verdict is known. The runs pass when every
# verdict matches, while the report itself fails on the detectable ones. The
# first run also holds the reading of every combinational cell model to
# Yosys's reading of the same model.
UDCHECK_CASES = tests/cases/undetectable

undetectable-cases:
	mkdir -p $(UDCHECK_DIR)/cases
	$(UDCHECK) --netlist $(UDCHECK_CASES)/small.v --top small --sub-netlist unit=$(UDCHECK_CASES)/small.v \
		--chains $(UDCHECK_CASES)/small_chains.tsv --sub-chains unit=$(UDCHECK_CASES)/unit_chains.tsv \
		--setup $(UDCHECK_CASES)/small_setup.tsv --sample $(UDCHECK_CASES)/small_sample.tsv \
		--hold scan_en=0 rst_n=1 --out $(UDCHECK_DIR)/cases/small --report $(UDCHECK_DIR)/cases/small.rpt \
		--expect $(UDCHECK_CASES)/small_expected.tsv --compare-cells
	$(UDCHECK) --netlist $(UDCHECK_CASES)/small.v --top small --sub-netlist unit=$(UDCHECK_CASES)/small.v \
		--chains $(UDCHECK_CASES)/small_chains.tsv --sub-chains unit=$(UDCHECK_CASES)/unit_chains.tsv \
		--setup $(UDCHECK_CASES)/small_setup.tsv --sample $(UDCHECK_CASES)/small_sample.tsv \
		--hold scan_en=0 rst_n=1 --out $(UDCHECK_DIR)/cases/small_all --report $(UDCHECK_DIR)/cases/small_all.rpt \
		--expect $(UDCHECK_CASES)/small_expected.tsv --prove-all
	$(UDCHECK) --netlist $(UDCHECK_CASES)/small.v --top small --sub-netlist unit=$(UDCHECK_CASES)/small.v \
		--chains $(UDCHECK_CASES)/small_chains.tsv --sub-chains unit=$(UDCHECK_CASES)/unit_chains.tsv \
		--setup $(UDCHECK_CASES)/small_setup.tsv --sample $(UDCHECK_CASES)/small_draw_sample.tsv \
		--faults $(UDCHECK_CASES)/small_faults.tsv --draw 5 \
		--hold scan_en=0 rst_n=1 --out $(UDCHECK_DIR)/cases/small_draw --report $(UDCHECK_DIR)/cases/small_draw.rpt \
		--expect $(UDCHECK_CASES)/small_draw_expected.tsv
	# a redundancy claim that names no kind of proof must stop the draw
	! $(UDCHECK) --netlist $(UDCHECK_CASES)/small.v --top small --sub-netlist unit=$(UDCHECK_CASES)/small.v \
		--chains $(UDCHECK_CASES)/small_chains.tsv --sub-chains unit=$(UDCHECK_CASES)/unit_chains.tsv \
		--setup $(UDCHECK_CASES)/small_setup.tsv --sample $(UDCHECK_CASES)/small_draw_sample.tsv \
		--faults $(UDCHECK_CASES)/small_faults_unparsed.tsv --draw 5 \
		--hold scan_en=0 rst_n=1 --out $(UDCHECK_DIR)/cases/small_unparsed --report $(UDCHECK_DIR)/cases/small_unparsed.rpt
	grep -q "names no kind of proof" $(UDCHECK_DIR)/cases/small_unparsed.rpt

undetectable-cases-tile:
	mkdir -p $(UDCHECK_DIR)/cases
	$(UDCHECK) $(UDCHECK_DESIGN_mcast_tile) --setup $(UDCHECK_CASES)/tile_setup.tsv \
		--sample $(UDCHECK_CASES)/tile_sample.tsv --hold $(UDCHECK_HOLD_mcast_tile) \
		--out $(UDCHECK_DIR)/cases/tile --report $(UDCHECK_DIR)/cases/tile.rpt \
		--expect $(UDCHECK_CASES)/tile_expected.tsv

undetectable-cases-top:
	mkdir -p $(UDCHECK_DIR)/cases
	$(UDCHECK) $(UDCHECK_DESIGN_mcast_top) --setup $(UDCHECK_SETUP_mcast_top) \
		--sample $(UDCHECK_CASES)/top_sample.tsv --hold $(UDCHECK_HOLD_mcast_top) \
		--out $(UDCHECK_DIR)/cases/top --report $(UDCHECK_DIR)/cases/top.rpt \
		--expect $(UDCHECK_CASES)/top_expected.tsv
