# BENCH FILES
TB_DESIGN := designs/mcast_top.json
TB_BUILD ?= $(BUILD)/tb
TB_MODELS := tb/fakeram_256x128.sv tb/fakeram7_256x32.sv tb/icg_model.sv
TB_JSON = python3 -c 'import json, sys; design = json.load(open("$(TB_DESIGN)")); print($(1))'
TB_DESIGN_RTL = $(shell $(call TB_JSON,"\n".join(design["files"])))

# A file named in TB_REPLACE stands in for the RTL file of the same name, so that a changed copy
# under build/ can run the bench. Give such a run its own TB_BUILD to keep the real build intact.
TB_REPLACE ?=
TB_RTL = $(foreach file,$(TB_DESIGN_RTL),$(or $(filter %/$(notdir $(file)),$(TB_REPLACE)),$(file)))
TB_BENCH = $(shell $(call TB_JSON,"\n".join(design["bench"]["files"])))
TB_PERIOD = $(shell $(call TB_JSON,design["clocks"][0]["period_ns"]))
TB_RUNS = $(TB_BUILD)/runs.txt

$(TB_RUNS): $(TB_DESIGN)
	@mkdir -p $(@D)
	$(call TB_JSON,"\n".join(design["bench"]["plusargs"])) > $@

-include tools/sim.mk
