TILE_BUILD := $(abspath build/srf_tile)
TILE_CONFIG := $(abspath flow/srf_tile/config.mk)
TILE_CORES ?= 8
PYTHON_EXE ?= python3
TILE_RESULTS = $(TILE_BUILD)/results/asap7/srf_tile/base
TILE_PLACED = $(TILE_RESULTS)/3_place.odb
TILE_FINAL = $(TILE_RESULTS)/6_final.odb
TILE_VIEWS = $(TILE_BUILD)/views
TILE_OPENROAD = openroad -exit -no_init -no_splash -threads 4

# ORFS runs from the build folder, so that nothing is written beside the sources.
# ORFS runs its steps one at a time: a stage names several do- steps in order, and a parallel make
# above (make -j) would otherwise start them together.
TILE_ORFS = $(MAKE) --no-print-directory -j 1 -C $(TILE_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_BUILD) NUM_CORES=$(TILE_CORES)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-views tile-signoff \
	tile-image tile-check-floorplan tile-check-floorplan-test tile-stamp tile-clean

# STAGE INPUTS
# Each stage lists the settings of config.mk that it reads first, since a stage's key holds the key of
# the stage before it. The key script adds the files that these settings name, every file that those
# scripts source, and any setting of config.mk that they read. A setting listed by no stage keys the
# first stage, with a note on every run until it is listed here.
TILE_STAGES = $(TILE_BUILD)/stages
TILE_STAGE_ORDER = synth floorplan place cts grt route final views

TILE_SETTINGS_synth = DESIGN_NAME DESIGN_NICKNAME PLATFORM PROJECT_ROOT TILE_HOOKS COMMON_HOOKS TILE_RTL VERILOG_FILES \
	TILE_SDC_DIR SDC_FILE SYNTH_HDL_FRONTEND CORNER CORNERS SLOW_LIB_FILES FAST_LIB_FILES ASAP7_USE_VT \
	ABC_CLOCK_PERIOD_IN_PS SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE DONT_USE_CELLS
TILE_SETTINGS_floorplan = TILE_UTILIZATION TILE_ASPECT_RATIO TILE_BIT_BANDS TILE_HOPS TILE_CORE_MARGIN \
	SCAN_SWAP_TCL PRE_FLOORPLAN_TCL FOOTPRINT_TCL PDN_TCL POST_PDN_TCL MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
	MAX_ROUTING_LAYER PLACE_DENSITY SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
TILE_SETTINGS_place = GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN POST_DETAIL_PLACE_TCL TILE_SCAN_CHAINS \
	SCAN_CHAINS_TCL ENABLE_TREE_TCL POST_GLOBAL_PLACE_TCL
TILE_SETTINGS_cts = CTS_ARGS PRE_CTS_TCL SKIP_CTS_REPAIR_TIMING POST_CTS_TCL TILE_GATE_TCL TILE_REPORT_TCL
TILE_SETTINGS_grt = POST_GLOBAL_ROUTE_TCL
TILE_SETTINGS_final = PWR_NETS_VOLTAGES GND_NETS_VOLTAGES POST_FINAL_REPORT_TCL
TILE_SETTINGS = $(foreach stage,$(TILE_STAGE_ORDER),$(TILE_SETTINGS_$(stage)))

# The views are written by scripts that config.mk does not name.
TILE_FILES_views = flow/srf_tile/views.tcl flow/common/derate_model.tcl flow/srf_tile/chains.tcl

# A stage whose results are missing runs again.
TILE_OUTPUTS_synth = $(TILE_RESULTS)/1_synth.odb $(TILE_RESULTS)/1_synth.sdc
TILE_OUTPUTS_floorplan = $(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/2_floorplan.sdc
TILE_OUTPUTS_place = $(TILE_PLACED) $(TILE_RESULTS)/3_place.sdc
TILE_OUTPUTS_cts = $(TILE_RESULTS)/4_cts.odb $(TILE_RESULTS)/4_cts.sdc
TILE_OUTPUTS_grt = $(TILE_RESULTS)/5_1_grt.odb $(TILE_RESULTS)/5_1_grt.sdc
TILE_OUTPUTS_route = $(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route.sdc
TILE_OUTPUTS_final = $(TILE_FINAL) $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final.gds
TILE_OUTPUTS_views = $(addprefix $(TILE_VIEWS)/srf_tile,.lef .gds _slow.lib _typical.lib _fast.lib _chains.tsv)

$(TILE_STAGE_ORDER:%=$(TILE_STAGES)/%.key): $(TILE_STAGES)/%.key: stage-inputs
	+@$(STAGE_KEY) --config $(TILE_CONFIG) --stage tile-$* --key $@ $(addprefix --previous ,$(filter %.key,$^)) \
		--settings '$(TILE_SETTINGS_$*)' --claimed '$(TILE_SETTINGS)' $(if $(filter synth,$*),--first) \
		--files '$(TILE_FILES_$*)' --set 'NUM_CORES=$(TILE_CORES)' --tools '$(STAGE_TOOLS_$*)' \
		--done $(TILE_STAGES)/$*.done --outputs '$(TILE_OUTPUTS_$*)' $(STAGE_STAMP)

$(call stage_follows,$(TILE_STAGES),floorplan,synth)
$(call stage_follows,$(TILE_STAGES),place,floorplan)
$(call stage_follows,$(TILE_STAGES),cts,place)
$(call stage_follows,$(TILE_STAGES),grt,cts)
$(call stage_follows,$(TILE_STAGES),route,grt)
$(call stage_follows,$(TILE_STAGES),final,route)
$(call stage_follows,$(TILE_STAGES),views,final)

# STAGES
# ORFS is called through its do- targets, which run a step without looking at any file dates.
# Synthesis starts clean, because ORFS writes the clock period file only when the SDC is newer.
TILE_RUN_synth = $(TILE_ORFS) clean_synth do-yosys-canonicalize do-yosys do-1_synth
TILE_RUN_floorplan = $(TILE_ORFS) do-floorplan
TILE_RUN_place = $(TILE_ORFS) do-place
TILE_RUN_cts = $(TILE_ORFS) do-cts
TILE_RUN_grt = $(TILE_ORFS) do-grt
TILE_RUN_route = $(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Fill, extraction, the final report and the GDS. ORFS keeps the log of a final report that failed,
# so the report's own summary line is required as well.
define TILE_RUN_final
$(TILE_ORFS) do-finish do-klayout_tech do-klayout do-gds-merged
cp $(TILE_RESULTS)/6_1_merged.gds $(TILE_RESULTS)/6_final.gds
grep "^Tile after 6_final" $(TILE_BUILD)/logs/asap7/srf_tile/base/6_report.log
endef

# Each Liberty view is written in its own session with one corner loaded, the three side by side on
# a third of the threads each. The chain table gives the scan shift simulation each segment's length
# and inversion parity.
TILE_VIEW_CORES = $(shell expr $(TILE_CORES) / 3 \| 1)

define TILE_RUN_views
mkdir -p $(TILE_VIEWS)
rm -f $(TILE_VIEWS)/srf_tile*
sessions=""; \
for corner in slow typical fast; do \
	$(TILE_ORFS) NUM_CORES=$(TILE_VIEW_CORES) run RUN_SCRIPT=$(abspath flow/srf_tile/views.tcl) \
		RUN_LOG_NAME_STEM=views_$$corner TILE_VIEW_CORNER=$$corner TILE_VIEWS=$(TILE_VIEWS) \
		> $(TILE_VIEWS)/views_$$corner.log 2>&1 & sessions="$$sessions $$!"; \
done; \
failed=0; \
for session in $$sessions; do wait $$session || failed=1; done; \
for corner in slow typical fast; do \
	test -s $(TILE_VIEWS)/srf_tile_$$corner.lib || { tail -20 $(TILE_VIEWS)/views_$$corner.log; failed=1; }; \
done; \
test $$failed = 0
test -s $(TILE_VIEWS)/srf_tile.lef
cp $(TILE_RESULTS)/6_final.gds $(TILE_VIEWS)/srf_tile.gds
$(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/srf_tile/chains.tcl) RUN_LOG_NAME_STEM=chains \
	TILE_CHAIN_TABLE=$(TILE_VIEWS)/srf_tile_chains.tsv > $(TILE_VIEWS)/chains.log 2>&1
test -s $(TILE_VIEWS)/srf_tile_chains.tsv
endef

$(TILE_STAGE_ORDER:%=$(TILE_STAGES)/%.done): $(TILE_STAGES)/%.done: $(TILE_STAGES)/%.key
	mkdir -p $(TILE_BUILD)
	$(TILE_RUN_$*)
	cp $< $@

$(TILE_STAGE_ORDER:%=tile-%): tile-%: $(TILE_STAGES)/%.done

# A stage is rerun alone with tile-redo-floorplan or tile-redo-place, from the saved database before it,
# and one step with tile-step-STEP (tile-step-3_4_place_resized), which leaves the stage records alone.
# A redone stage is newer than the records after it, so those stages run again when asked for.
$(TILE_STAGE_ORDER:%=tile-redo-%): tile-redo-%: $(TILE_STAGES)/%.key
	mkdir -p $(TILE_BUILD)
	$(TILE_RUN_$*)
	cp $< $(TILE_STAGES)/$*.done

tile-redo-finish: tile-redo-final

tile-step-%:
	$(TILE_ORFS) do-$*

# A build folder made before the stage records, or copied from another, is taken as built from the
# present inputs, stage by stage up to the first one whose results are missing.
tile-stamp:
	$(MAKE) --no-print-directory $(TILE_STAGES)/views.key STAGE_STAMP=--stamp

# PICTURE
# The placed tile goes out as DEF, which KLayout draws with each hop in its own colour.
tile-image: tile-place
	TILE_DB=$(TILE_PLACED) TILE_DEF=$(TILE_BUILD)/placed.def $(TILE_OPENROAD) flow/srf_tile/image.tcl \
		> $(TILE_BUILD)/placed_image.log 2>&1
	TILE_DEF=$(TILE_BUILD)/placed.def TILE_IMAGE=$(TILE_BUILD)/placed.png TILE_IMAGE_WIDTH=800 \
	TILE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
		$(PYTHON_EXE) flow/srf_tile/image.py >> $(TILE_BUILD)/placed_image.log 2>&1
	test -s $(TILE_BUILD)/placed.png

# FLOORPLAN CHECK
tile-check-floorplan: tile-place
	TILE_DB=$(TILE_PLACED) TILE_CONFIG=$(TILE_CONFIG) $(TILE_OPENROAD) scripts/check_floorplan.tcl

# The check must refuse the placed tile with one output pin moved off its input's y, with one
# register's power pin left open, and with one scan flop looped onto itself.
tile-check-floorplan-test: tile-place
	TILE_DB=$(TILE_PLACED) TILE_MOVED=$(TILE_BUILD)/moved_pin.odb $(TILE_OPENROAD) tests/cases/moved_pin.tcl \
		> $(TILE_BUILD)/moved_pin.log 2>&1
	! TILE_DB=$(TILE_BUILD)/moved_pin.odb TILE_CONFIG=$(TILE_CONFIG) $(TILE_OPENROAD) scripts/check_floorplan.tcl \
		> $(TILE_BUILD)/moved_pin_check.log 2>&1
	grep -q "^FAIL  outputs at the y and layer of their inputs, 1 not" $(TILE_BUILD)/moved_pin_check.log
	grep -c "^FAIL" $(TILE_BUILD)/moved_pin_check.log | grep -qx 1
	TILE_DB=$(TILE_PLACED) TILE_OPEN=$(TILE_BUILD)/open_supply.odb $(TILE_OPENROAD) tests/cases/open_supply.tcl \
		> $(TILE_BUILD)/open_supply.log 2>&1
	! TILE_DB=$(TILE_BUILD)/open_supply.odb TILE_CONFIG=$(TILE_CONFIG) $(TILE_OPENROAD) scripts/check_floorplan.tcl \
		> $(TILE_BUILD)/open_supply_check.log 2>&1
	grep -q "^FAIL  supply pins off a supply net of their kind: 1 " $(TILE_BUILD)/open_supply_check.log
	grep -c "^FAIL" $(TILE_BUILD)/open_supply_check.log | grep -qx 1
	TILE_DB=$(TILE_PLACED) TILE_BROKEN=$(TILE_BUILD)/broken_chain.odb $(TILE_OPENROAD) tests/cases/broken_chain.tcl \
		> $(TILE_BUILD)/broken_chain.log 2>&1
	! TILE_DB=$(TILE_BUILD)/broken_chain.odb TILE_CONFIG=$(TILE_CONFIG) $(TILE_OPENROAD) scripts/check_floorplan.tcl \
		> $(TILE_BUILD)/broken_chain_check.log 2>&1
	grep -q "^FAIL  16 scan segments from scan_in to the scan_out of the same name, 1 not" $(TILE_BUILD)/broken_chain_check.log
	grep -q "^FAIL  [0-9]* of 4688 scan flops on exactly one segment, [1-9][0-9]* on none" $(TILE_BUILD)/broken_chain_check.log
	grep -c "^FAIL" $(TILE_BUILD)/broken_chain_check.log | grep -qx 2

# SIGN-OFF
# The whole run takes about ten minutes. It writes to build/signoff/srf_tile, where the top's levels
# check reads the tile's verdict.
tile-signoff: tile-final
	signoff run signoff/srf_tile.toml -j 8

tile-clean:
	rm -rf $(TILE_BUILD)
