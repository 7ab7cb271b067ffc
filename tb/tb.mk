# BENCH FILES
TB_DESIGN := designs/mcast_top.json
TB_BUILD := $(BUILD)/tb
TB_MODELS := tb/fakeram_256x128.sv tb/fakeram7_256x32.sv tb/icg_model.sv
TB_JSON = python3 -c 'import json, sys; design = json.load(open("$(TB_DESIGN)")); print($(1))'
TB_RTL = $(shell $(call TB_JSON,"\n".join(design["files"])))
TB_BENCH = $(shell $(call TB_JSON,"\n".join(design["bench"]["files"])))
TB_PERIOD = $(shell $(call TB_JSON,design["clocks"][0]["period_ns"]))
TB_RUNS = $(TB_BUILD)/runs.txt

$(TB_RUNS): $(TB_DESIGN)
	@mkdir -p $(@D)
	$(call TB_JSON,"\n".join(design["bench"]["plusargs"])) > $@

-include tools/sim.mk
