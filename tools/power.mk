# POWER STAGE
# Release 1.5 recovers power on release 1.4's routed databases: cells with
# setup slack to spare are made smaller or given a higher threshold, only
# those cells move, and only their nets are routed again (10_power). The
# tile goes first, and the top's stage reads the tile's power views.
POWER_FROM = 9_eco
POWER_TO = 10_power
POWER_DIR = $(REPORTS)/$(POWER_TO)
POWER_REPORT = $(REPORTS)/$(POWER_TO).rpt
POWER_OUTPUTS = $(addprefix $(RESULTS)/$(POWER_TO).,odb def v spef gds sdc)
POWER_VIEW_DIR = $(LEVEL_DIR)/views_power
POWER_TILE_VIEWS = $(abspath $(BUILD))/tile/views_power
ORFS_EXTRA_POWER_mcast_top = TILE_VIEWS=$(POWER_TILE_VIEWS)
POWER_MACRO_LIBS_mcast_top = LEVEL_VIEW_MACRO_LIBS="$(POWER_TILE_VIEWS)/mcast_tile_@CORNER@.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib"

# Guards in ps, on the flow's SDC with the start database's parasitics.
# Sign-off asks for 25 ps of setup. The queries read setup up to 5.6 ps
# kinder than sign-off in the tile and 10.3 ps at the top, and rerouting a
# resized cell's nets cost up to 4 ps in release 1.2's stages, so a cell is
# changed only if the paths through it keep 35 ps in the tile and 40 ps at
# the top. Hold keeps release 1.4's ECO margin of 15 ps, or what a pin had
# if that was less. Output slew stays under half of the kit's 320 ps limit.
POWER_SETUP_GUARD_mcast_tile = 35
POWER_SETUP_GUARD_mcast_top = 40
POWER_SETUP_GUARD ?= $(POWER_SETUP_GUARD_$(LEVEL))
POWER_HOLD_GUARD ?= 15
POWER_SLEW_LIMIT ?= 150
POWER_ROUTE_ALLOWANCE ?= 4

# Repair buffers are taken out where their driver can carry the loads. A
# candidate needs 20 ps over the setup guard, since its driver takes the
# whole load, and 20 ps over the hold guard, a buffer's delay at FF with room.
# In the tile, smaller cells gained 0.01 mW in the queries, and their
# rerouted nets made detours that cost up to 19 ps (runs power-tile-1 and
# power-tile-3), so the tile takes threshold swaps alone.
POWER_RESIZE_mcast_tile = 0
POWER_RESIZE_mcast_top = 1
POWER_RESIZE ?= $(POWER_RESIZE_$(LEVEL))
POWER_REMOVE_BUFFERS_mcast_tile = 0
POWER_REMOVE_BUFFERS_mcast_top = 1
POWER_REMOVE_BUFFERS ?= $(POWER_REMOVE_BUFFERS_$(LEVEL))
POWER_BUFFER_SETUP ?= 20
POWER_BUFFER_HOLD ?= 20

.PHONY: power power-views tile-power top-power
power: $(RESULTS)/$(POWER_TO).odb

# Every output is removed first and again on a failure, and a database that
# fails the timing queries is kept as 10_power_rejected. After the stage, the
# same queries as the ECO's run in every mode and corner, and the stage fails
# where a worst slack fell below the start database's (from its own stage's
# queries) or below the guard.
$(RESULTS)/$(POWER_TO).odb: $(RESULTS)/$(POWER_FROM).odb $(RESULTS)/$(POWER_FROM).spef flow/common/power.tcl \
		flow/common/eco_targets.tcl scripts/power_check.py
	rm -rf $(POWER_OUTPUTS) $(POWER_DIR) $(POWER_REPORT) && mkdir -p $(POWER_DIR)
	POWER_FROM=$(POWER_FROM) POWER_TO=$(POWER_TO) POWER_CHANGE_FILE=$(POWER_DIR)/changes.tsv \
	POWER_SETUP_GUARD=$(POWER_SETUP_GUARD) POWER_HOLD_GUARD=$(POWER_HOLD_GUARD) POWER_SLEW_LIMIT=$(POWER_SLEW_LIMIT) \
	POWER_ROUTE_ALLOWANCE=$(POWER_ROUTE_ALLOWANCE) \
	POWER_RESIZE=$(POWER_RESIZE) POWER_REMOVE_BUFFERS=$(POWER_REMOVE_BUFFERS) POWER_BUFFER_SETUP=$(POWER_BUFFER_SETUP) POWER_BUFFER_HOLD=$(POWER_BUFFER_HOLD) \
	$(ORFS) $(ORFS_EXTRA_POWER_$(LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/common/power.tcl RUN_LOG_NAME_STEM=$(POWER_TO) > /dev/null \
		|| { grep -E "Error|ERROR|power:" $(LOGS)/$(POWER_TO).log | tail; rm -f $(POWER_OUTPUTS); exit 1; }
	grep "^power:" $(LOGS)/$(POWER_TO).log
	$(MAKE) --no-print-directory ECO_STAGE_TO=$(POWER_TO) power-query \
		|| { rm -f $(POWER_OUTPUTS); exit 1; }
	$(PYTHON) scripts/power_check.py --guard-setup $(POWER_SETUP_GUARD) --guard-hold $(POWER_HOLD_GUARD) \
		--changes $(POWER_DIR)/changes.tsv --before $(REPORTS)/$(POWER_FROM)/after_*.tsv --after $(POWER_DIR)/after_*.tsv > $(POWER_REPORT); \
		status=$$?; cat $(POWER_REPORT); \
		[ $$status -eq 0 ] || { for file in $(POWER_OUTPUTS); do [ -f $$file ] && mv $$file $${file/$(POWER_TO)/$(POWER_TO)_rejected}; done; exit 1; }
	cp $(RESULTS)/$(POWER_FROM).sdc $(RESULTS)/$(POWER_TO).sdc
	$(MAKE) --no-print-directory ECO_STAGE_TO=$(POWER_TO) ORFS_EXTRA="$(ORFS_EXTRA_POWER_$(LEVEL))" eco-gds \
		|| { rm -f $(POWER_OUTPUTS); exit 1; }

.PHONY: power-query
power-query:
	$(call eco_query,$(POWER_TO),after,)

# VIEWS OF THE POWER DATABASE
power-views: power
	$(MAKE) --no-print-directory handoff FINAL_STAGE=$(POWER_TO) VIEW_DIR=$(POWER_VIEW_DIR) \
		$(POWER_MACRO_LIBS_$(LEVEL)) $(if $(filter mcast_top,$(LEVEL)),VIEW_TILE_CHAINS_mcast_top="--tile-definitions \
		$(POWER_TILE_VIEWS)/mcast_tile_chains.txt --tile-netlist $(POWER_TILE_VIEWS)/mcast_tile.v")

tile-power:
	$(MAKE) --no-print-directory LEVEL=mcast_tile power-views

top-power:
	$(MAKE) --no-print-directory LEVEL=mcast_top ORFS_EXTRA="$(ORFS_EXTRA_POWER_mcast_top)" \
		$(POWER_MACRO_LIBS_mcast_top) power-views
