SECTION_BUILD := $(abspath build/srf_section)
SECTION_CONFIG := $(abspath flow/srf_section/config.mk)
SECTION_CORES ?= 8
SECTION_RESULTS = $(SECTION_BUILD)/results/asap7/srf_section/base
SECTION_LOGS = $(SECTION_BUILD)/logs/asap7/srf_section/base
SECTION_TILE_PORTS = $(SECTION_BUILD)/tile/srf_tile_ports.sv

# ORFS runs from the build folder, so that nothing is written beside the sources.
# One ORFS step at a time, as for the tile.
SECTION_ORFS = $(MAKE) --no-print-directory -j 1 -C $(SECTION_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(SECTION_CONFIG) WORK_HOME=$(SECTION_BUILD) NUM_CORES=$(SECTION_CORES) $(SECTION_TILE_SETTINGS)

.PHONY: section-abstract section-synth section-floorplan section-place section-cts section-grt section-route \
	section-final section-signoff section-sources section-sources-check section-sources-test section-trim-test section-image \
	section-stamp section-clean

# TILE VIEWS
# The top reads the tile's released views once all of them exist. Until then it reads an abstract of
# the tile's most advanced database, whose outline, pins and supply pins are final from the tile's
# floorplan on, and the tile has no timing.
SECTION_TILE_VIEWS = $(abspath build/srf_tile/views)
SECTION_TILE_RELEASED = $(and $(wildcard $(SECTION_TILE_VIEWS)/srf_tile.lef),$(wildcard $(SECTION_TILE_VIEWS)/srf_tile.gds),\
	$(wildcard $(SECTION_TILE_VIEWS)/srf_tile_slow.lib),$(wildcard $(SECTION_TILE_VIEWS)/srf_tile_fast.lib))
SECTION_TILE_RESULTS = $(abspath build/srf_tile)/results/asap7/srf_tile/base
SECTION_TILE_DB = $(firstword $(wildcard $(addprefix $(SECTION_TILE_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb 2_floorplan.odb)))
SECTION_ABSTRACT = $(SECTION_BUILD)/tile/srf_tile.lef
ifneq ($(SECTION_TILE_RELEASED),)
SECTION_TILE_LEF = $(SECTION_TILE_VIEWS)/srf_tile.lef
SECTION_TILE_TIMING = TILE_SLOW_LIB=$(SECTION_TILE_VIEWS)/srf_tile_slow.lib TILE_FAST_LIB=$(SECTION_TILE_VIEWS)/srf_tile_fast.lib \
	TILE_GDS=$(SECTION_TILE_VIEWS)/srf_tile.gds
else
SECTION_TILE_LEF = $(SECTION_ABSTRACT)
SECTION_TILE_TIMING =
endif
SECTION_TILE_SETTINGS = TILE_LEF=$(SECTION_TILE_LEF) $(SECTION_TILE_TIMING)

# TILE INSERTION DELAY
# Measured on the tile's database with its clk pin driven at the slew of the section's clock leaves.
SECTION_TILE_INSERTION = $(SECTION_BUILD)/tile/insertion.tsv
SECTION_TILE_CLOCK_SLEW ?= 20
SECTION_TILE_SDC = $(abspath sdc/srf_tile_func.sdc)

# STAGE INPUTS
# As for the tile, each stage lists the settings of config.mk that it reads first. The tile's views
# are keyed by their content through the settings that name them (ADDITIONAL_LEFS and the Liberty
# lists from synthesis on, ADDITIONAL_GDS at the final stage), so a tile run that leaves its views as
# they were reruns nothing here.
SECTION_STAGES = $(SECTION_BUILD)/stages
SECTION_FLOW_STAGES = synth floorplan place cts grt route trim final
SECTION_STAGE_ORDER = $(if $(SECTION_TILE_RELEASED),,abstract) insertion $(SECTION_FLOW_STAGES)

SECTION_SETTINGS_synth = DESIGN_NAME DESIGN_NICKNAME PLATFORM PROJECT_ROOT SECTION_HOOKS SECTION_BUILD SECTION_RTL \
	SECTION_TILE_PORTS VERILOG_FILES \
	SECTION_SDC_DIR SDC_FILE SYNTH_HDL_FRONTEND TILE_LEF ADDITIONAL_LEFS SYNTH_BLACKBOXES SYNTH_CANONICALIZE_TCL \
	CORNER CORNERS TILE_SLOW_LIB TILE_FAST_LIB SLOW_LIB_FILES FAST_LIB_FILES ASAP7_USE_VT ABC_CLOCK_PERIOD_IN_PS \
	SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE DONT_USE_CELLS
SECTION_SETTINGS_floorplan = SECTION_SCAN_CHAINS SECTION_MARGIN SECTION_CHANNEL SECTION_CHANNEL_MAX SECTION_NORTH_ROWS \
	SECTION_CONTROL_ROWS SECTION_STRIP_UTILIZATION SECTION_AON_WIDTH SECTION_AON_UTILIZATION SECTION_WELL_GAP MACRO_ROWS_HALO_X \
	MACRO_ROWS_HALO_Y MACRO_PLACE_HALO PRE_FLOORPLAN_TCL FOOTPRINT_TCL POST_FLOORPLAN_TCL PDN_TCL POST_PDN_TCL \
	SECTION_BUMP_PITCH SECTION_BUMP_PAD MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER \
	SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
SECTION_SETTINGS_place = DONT_BUFFER_PORTS GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN PRE_GLOBAL_PLACE_TCL \
	POST_GLOBAL_PLACE_TCL PRE_DETAIL_PLACE_TCL POST_DETAIL_PLACE_TCL
SECTION_SETTINGS_cts = SECTION_CLOCK_BUFFER SECTION_CLOCK_TRUNK_BUFFERS SECTION_CLOCK_WEST_DELAY \
	SECTION_CLOCK_EAST_DELAY SECTION_CLOCK_WEST_LAST SECTION_CLOCK_EAST_LAST SECTION_CLOCK_WEST_SHARE SECTION_CLOCK_EAST_SHARE SECTION_CLOCK_NORTH_DELAY SECTION_CLOCK_HALF_LEAF SECTION_RING_CLOCK_LEAVES SECTION_CTS_ARGS PRE_CTS_TCL \
	SKIP_CTS_REPAIR_TIMING POST_CTS_TCL SECTION_SDC SECTION_TILE_INSERTION
SECTION_SETTINGS_grt = SKIP_INCREMENTAL_REPAIR POST_GLOBAL_ROUTE_TCL
SECTION_SETTINGS_route =
SECTION_SETTINGS_trim = SECTION_CLOCK_WEST_DELAY SECTION_CLOCK_EAST_DELAY SECTION_TRIM_CELLS SECTION_TRIM_AIM \
	SECTION_TRIM_HOLD_CELL
SECTION_SETTINGS_final = TILE_GDS ADDITIONAL_GDS GDS_ALLOW_EMPTY PWR_NETS_VOLTAGES GND_NETS_VOLTAGES \
	PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL
SECTION_SETTINGS_insertion = CORNERS SLOW_LIB_FILES FAST_LIB_FILES
SECTION_SETTINGS = $(foreach stage,$(SECTION_STAGE_ORDER),$(SECTION_SETTINGS_$(stage)))

# Files that no setting names: the tile's database, its parasitics and its chain table, which the
# placement and final reports read beside the tile's LEF.
SECTION_FILES_abstract = flow/srf_section/tile_abstract.tcl $(SECTION_TILE_DB)
SECTION_FILES_insertion = flow/srf_section/tile_insertion.tcl $(SECTION_TILE_DB) $(SECTION_TILE_DB:.odb=.spef)
SECTION_FILES_place = $(dir $(SECTION_TILE_LEF))srf_tile_chains.tsv
SECTION_FILES_trim = flow/srf_section/strip_trim.tcl flow/srf_section/trim_extract.tcl scripts/flat_timing.tcl \
	sdc/srf_section_func.sdc signoff/srf_section.toml \
	$(SECTION_TILE_RESULTS)/6_final.v $(SECTION_TILE_RESULTS)/6_final.spef

# What make passes to ORFS for each stage.
SECTION_SET_insertion = $(SECTION_TILE_SETTINGS) TILE_SDC=$(SECTION_TILE_SDC) TILE_CLOCK_SLEW=$(SECTION_TILE_CLOCK_SLEW)
SECTION_SET_synth = $(SECTION_TILE_SETTINGS)
SECTION_SET_floorplan = $(SECTION_TILE_SETTINGS)
SECTION_SET_place = $(SECTION_TILE_SETTINGS)
SECTION_SET_cts = $(SECTION_TILE_SETTINGS) SECTION_TILE_INSERTION=$(SECTION_TILE_INSERTION)
SECTION_SET_grt = $(SECTION_SET_cts)
SECTION_SET_route = $(SECTION_SET_cts)
SECTION_SET_trim = $(SECTION_SET_cts)
SECTION_SET_final = $(SECTION_SET_cts)

SECTION_OUTPUTS_abstract = $(SECTION_ABSTRACT)
SECTION_OUTPUTS_insertion = $(SECTION_TILE_INSERTION)
SECTION_OUTPUTS_synth = $(SECTION_RESULTS)/1_synth.odb $(SECTION_RESULTS)/1_synth.sdc
SECTION_OUTPUTS_floorplan = $(SECTION_RESULTS)/2_floorplan.odb $(SECTION_RESULTS)/2_floorplan.sdc
SECTION_OUTPUTS_place = $(SECTION_RESULTS)/3_place.odb $(SECTION_RESULTS)/3_place.sdc
SECTION_OUTPUTS_cts = $(SECTION_RESULTS)/4_cts.odb $(SECTION_RESULTS)/4_cts.sdc
SECTION_OUTPUTS_grt = $(SECTION_RESULTS)/5_1_grt.odb $(SECTION_RESULTS)/5_1_grt.sdc
SECTION_OUTPUTS_route = $(SECTION_RESULTS)/5_2_route.odb
SECTION_OUTPUTS_trim = $(SECTION_RESULTS)/5_route.odb $(SECTION_RESULTS)/5_route.sdc
SECTION_OUTPUTS_final = $(addprefix $(SECTION_RESULTS)/6_final,.odb .v .spef .gds)

# The abstract is written outside ORFS and reads nothing of config.mk. Its script's TILE_LEF is the
# file it writes, not the setting of that name.
$(addprefix $(SECTION_STAGES)/,$(addsuffix .key,abstract insertion $(SECTION_FLOW_STAGES))): $(SECTION_STAGES)/%.key: stage-inputs
	+@$(STAGE_KEY) --stage section-$* --key $@ $(addprefix --previous ,$(filter %.key,$^)) \
		$(if $(filter abstract,$*),,--config $(SECTION_CONFIG)) \
		--settings '$(SECTION_SETTINGS_$*)' --claimed '$(SECTION_SETTINGS)' $(if $(filter synth,$*),--first) \
		--files '$(SECTION_FILES_$*)' --set 'NUM_CORES=$(SECTION_CORES) $(SECTION_SET_$*)' \
		--tools '$(STAGE_TOOLS_$*)' --done $(SECTION_STAGES)/$*.done --outputs '$(SECTION_OUTPUTS_$*)' $(STAGE_STAMP)

$(call stage_follows,$(SECTION_STAGES),floorplan,synth)
$(call stage_follows,$(SECTION_STAGES),place,floorplan)
$(call stage_follows,$(SECTION_STAGES),cts,place)
$(call stage_follows,$(SECTION_STAGES),grt,cts)
$(call stage_follows,$(SECTION_STAGES),route,grt)
$(call stage_follows,$(SECTION_STAGES),trim,route)
$(call stage_follows,$(SECTION_STAGES),final,trim)

# With no tile database yet, the tile's floorplan is built first. Synthesis and the clock tree read
# the abstract and the insertion delay once these are current.
$(SECTION_STAGES)/abstract.key $(SECTION_STAGES)/insertion.key: $(or $(SECTION_TILE_DB),tile-floorplan)
$(SECTION_STAGES)/synth.key: $(SECTION_TILE_LEF) $(SECTION_TILE_PORTS)

# TILE PORT LIST
# The tile's module header with nothing of its body, which synthesis reads in place of the tile's RTL.
# It is cut on every run and replaced only when it changes, so that the synthesis key sees it.
$(SECTION_TILE_PORTS): stage-inputs
	+@mkdir -p $(dir $@)
	+@sed -n '/^module srf_tile$$/,/^);$$/p' rtl/srf_tile.sv > $@.new
	+@grep -q '^);$$' $@.new || { echo "no port list of srf_tile in rtl/srf_tile.sv"; exit 1; }
	+@echo endmodule >> $@.new
	+@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SECTION_STAGES)/cts.key: $(SECTION_TILE_INSERTION)

# TILE ABSTRACT AND INSERTION DELAY
# The abstract is replaced only when it changes, so that a newer tile database with the same outline
# and pins does not rebuild the top.
section-abstract: $(SECTION_TILE_LEF)

$(SECTION_ABSTRACT): | $(SECTION_STAGES)/abstract.done
	@test -s $@

$(SECTION_STAGES)/abstract.done: $(SECTION_STAGES)/abstract.key
	@test -n "$(SECTION_TILE_DB)" || { echo "no tile database under $(SECTION_TILE_RESULTS)"; exit 1; }
	mkdir -p $(dir $(SECTION_ABSTRACT))
	TILE_DB=$(SECTION_TILE_DB) TILE_LEF=$(SECTION_ABSTRACT).new $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(SECTION_CORES) \
		-log $(dir $(SECTION_ABSTRACT))abstract.log flow/srf_section/tile_abstract.tcl </dev/null
	@test -s $(SECTION_ABSTRACT).new
	cmp -s $(SECTION_ABSTRACT).new $(SECTION_ABSTRACT) || mv $(SECTION_ABSTRACT).new $(SECTION_ABSTRACT)
	rm -f $(SECTION_ABSTRACT).new
	cp $< $@

$(SECTION_TILE_INSERTION): | $(SECTION_STAGES)/insertion.done
	@test -s $@

$(SECTION_STAGES)/insertion.done: $(SECTION_STAGES)/insertion.key
	mkdir -p $(dir $(SECTION_TILE_INSERTION)) $(SECTION_LOGS)
	$(SECTION_ORFS) run RUN_SCRIPT=$(abspath flow/srf_section/tile_insertion.tcl) RUN_LOG_NAME_STEM=tile_insertion \
		TILE_DB=$(SECTION_TILE_DB) TILE_SDC=$(SECTION_TILE_SDC) TILE_CLOCK_SLEW=$(SECTION_TILE_CLOCK_SLEW) \
		TILE_INSERTION=$(SECTION_TILE_INSERTION) > /dev/null
	@test -s $(SECTION_TILE_INSERTION)
	cp $< $@

# STAGES
# ORFS is called through its do- targets, which run a step without looking at any file dates. From
# the clock tree on, the reports judge the skew across tile boundaries with the tile's insertion.
SECTION_WITH_INSERTION = SECTION_TILE_INSERTION=$(SECTION_TILE_INSERTION)
SECTION_RUN_synth = $(SECTION_ORFS) clean_synth do-yosys-canonicalize do-yosys do-1_synth
SECTION_RUN_floorplan = $(SECTION_ORFS) do-floorplan
SECTION_RUN_place = $(SECTION_ORFS) do-place
SECTION_RUN_cts = $(SECTION_ORFS) do-cts $(SECTION_WITH_INSERTION)
SECTION_RUN_grt = $(SECTION_ORFS) do-grt $(SECTION_WITH_INSERTION)
SECTION_RUN_route = $(SECTION_ORFS) do-5_2_route $(SECTION_WITH_INSERTION)

# The end strips' clock trim on the routed database, then fill. ORFS's run target does not pass on the
# script's exit status, so its database is removed first and looked for afterwards.
SECTION_TRIM_DIR = $(SECTION_BUILD)/trim
define SECTION_RUN_trim
rm -f $(SECTION_RESULTS)/5_3_fillcell.odb $(SECTION_RESULTS)/5_route.odb
$(SECTION_ORFS) run RUN_SCRIPT=$(abspath flow/srf_section/strip_trim.tcl) RUN_LOG_NAME_STEM=5_2_trim \
	$(SECTION_WITH_INSERTION) SECTION_TRIM_DIR=$(SECTION_TRIM_DIR) SECTION_TRIM_LIMIT=$(BOUNDARY_SKEW_LIMIT) \
	TRIM_FLAT_SCRIPT=$(abspath scripts/flat_timing.tcl) TRIM_SDC=$(abspath sdc/srf_section_func.sdc) \
	TRIM_TILE_NETLIST=$(SECTION_TILE_RESULTS)/6_final.v TRIM_TILE_SPEF=$(SECTION_TILE_RESULTS)/6_final.spef > /dev/null
test -s $(SECTION_RESULTS)/5_3_fillcell.odb
$(SECTION_ORFS) do-5_route do-5_route.sdc
endef

# Fill, extraction, the final report and the GDS.
define SECTION_RUN_final
$(SECTION_ORFS) do-finish do-klayout_tech do-klayout do-gds-merged $(SECTION_WITH_INSERTION)
cp $(SECTION_RESULTS)/6_1_merged.gds $(SECTION_RESULTS)/6_final.gds
endef

$(SECTION_FLOW_STAGES:%=$(SECTION_STAGES)/%.done): $(SECTION_STAGES)/%.done: $(SECTION_STAGES)/%.key
	mkdir -p $(SECTION_BUILD)
	$(SECTION_RUN_$*)
	cp $< $@

$(SECTION_FLOW_STAGES:%=section-%): section-%: $(SECTION_STAGES)/%.done

# A stage is rerun alone with section-redo-floorplan or section-redo-place, from the saved database
# before it, and one step with section-step-STEP (section-step-2_4_floorplan_pdn), which leaves the
# stage records alone. A redone stage is newer than the records after it, so those stages run again
# when asked for.
$(SECTION_FLOW_STAGES:%=section-redo-%): section-redo-%: $(SECTION_STAGES)/%.key
	mkdir -p $(SECTION_BUILD)
	$(SECTION_RUN_$*)
	cp $< $(SECTION_STAGES)/$*.done

section-redo-finish: section-redo-final

section-step-%:
	$(SECTION_ORFS) do-$*

# A build folder made before the stage records, or copied from another, is taken as built from the
# present inputs, stage by stage up to the first one whose results are missing. The abstract and the
# insertion delay are stamped first, so that the stages after them find their records.
section-stamp:
	$(MAKE) --no-print-directory $(addprefix $(SECTION_STAGES)/,$(addsuffix .key,$(filter abstract insertion,$(SECTION_STAGE_ORDER)))) \
		STAGE_STAMP=--stamp
	$(MAKE) --no-print-directory $(SECTION_STAGES)/final.key STAGE_STAMP=--stamp

# SIGN-OFF
# Its levels check needs the tile's whole run in build/signoff/srf_tile to say PASS.
# The sign-off configuration's power sources come from the grid script's listing: section-sources
# writes them in, and section-sources-check stops a sign-off run on a configuration that differs.
SECTION_SOURCES = $(SECTION_RESULTS)/power_sources.toml

section-sources:
	$(PYTHON_EXE) scripts/power_sources.py --listing $(SECTION_SOURCES) --config signoff/srf_section.toml --write

section-sources-check:
	$(PYTHON_EXE) scripts/power_sources.py --listing $(SECTION_SOURCES) --config signoff/srf_section.toml

# The trim must refuse a missing routing report, a line that it cannot read and a count that does not
# match the report's.
section-trim-test:
	rm -rf $(SECTION_BUILD)/trim_test
	mkdir -p $(SECTION_BUILD)/trim_test
	ROUTING_REPORT_TEST=$(SECTION_BUILD)/trim_test openroad -no_init -no_splash -exit tests/cases/routing_report.tcl \
		> $(SECTION_BUILD)/trim_test/routing_report.log 2>&1 || { cat $(SECTION_BUILD)/trim_test/routing_report.log; exit 1; }
	grep -c "^PASS" $(SECTION_BUILD)/trim_test/routing_report.log | grep -qx 5
	cat $(SECTION_BUILD)/trim_test/routing_report.log

section-sources-test:
	mkdir -p $(SECTION_BUILD)/sources_test
	sed -e 's/^\(sources.VDD_AON = \[\["M9", \)[0-9.]*/\1999.0/' $(SECTION_SOURCES) > $(SECTION_BUILD)/sources_test/moved.toml
	! $(PYTHON_EXE) scripts/power_sources.py --listing $(SECTION_BUILD)/sources_test/moved.toml \
		--config signoff/srf_section.toml > $(SECTION_BUILD)/sources_test/moved.log 2>&1
	grep -q "^FAIL  power sources of VDD_AON" $(SECTION_BUILD)/sources_test/moved.log

section-signoff: section-final section-sources-check
	signoff run signoff/srf_section.toml -j 8

# PICTURE
section-image: section-place
	QT_QPA_PLATFORM=offscreen SECTION_DB=$(SECTION_RESULTS)/3_place.odb SECTION_IMAGE=$(SECTION_BUILD)/placed.png SECTION_IMAGE_WIDTH=1000 \
		openroad -exit -no_init -no_splash -threads $(SECTION_CORES) \
		-log $(SECTION_LOGS)/placed_image.log flow/srf_section/image.tcl </dev/null
	@test -s $(SECTION_BUILD)/placed.png

section-clean:
	rm -rf $(SECTION_BUILD)
