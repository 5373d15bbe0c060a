SECTION_BUILD := $(abspath build/srf_section)
SECTION_CONFIG := $(abspath flow/srf_section/config.mk)
SECTION_CORES ?= 4
SECTION_RESULTS = $(SECTION_BUILD)/results/asap7/srf_section/base
SECTION_LOGS = $(SECTION_BUILD)/logs/asap7/srf_section/base

# ORFS runs from the build folder, so that nothing is written beside the sources.
SECTION_ORFS = $(MAKE) --no-print-directory -C $(SECTION_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(SECTION_CONFIG) WORK_HOME=$(SECTION_BUILD) NUM_CORES=$(SECTION_CORES) \
	TILE_LEF=$(SECTION_TILE_LEF)

.PHONY: section-abstract section-synth section-floorplan section-place section-image section-clean

# TILE ABSTRACT
# Until the tile's own views are released, the top reads an abstract of the tile's most advanced
# database. Its outline, pins and supply pins are final from the tile's floorplan on.
SECTION_TILE_RESULTS = $(abspath build/srf_tile)/results/asap7/srf_tile/base
SECTION_TILE_DB = $(firstword $(wildcard $(addprefix $(SECTION_TILE_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb 2_floorplan.odb)))
SECTION_TILE_LEF = $(SECTION_BUILD)/tile/srf_tile.lef

section-abstract: $(SECTION_TILE_LEF)

# With no tile database yet, the tile's floorplan is built first.
$(SECTION_TILE_LEF): $(or $(SECTION_TILE_DB),tile-floorplan)
	@test -n "$(SECTION_TILE_DB)" || { echo "no tile database under $(SECTION_TILE_RESULTS)"; exit 1; }
	mkdir -p $(dir $@)
	TILE_DB=$(SECTION_TILE_DB) TILE_LEF=$@ openroad -exit -no_init -no_splash -threads $(SECTION_CORES) \
		-log $(dir $@)abstract.log flow/srf_section/tile_abstract.tcl </dev/null
	@test -s $@

# STAGES
section-synth section-floorplan section-place: section-%: $(SECTION_TILE_LEF)
	mkdir -p $(SECTION_BUILD)
	$(SECTION_ORFS) $*

# A stage is rerun alone with section-redo-floorplan or section-redo-place, from the saved database
# before it, and one step with section-step-STEP (section-step-2_4_floorplan_pdn).
section-redo-%:
	$(SECTION_ORFS) clean_$* $*

section-step-%:
	$(SECTION_ORFS) do-$*

# PICTURE
section-image: section-place
	QT_QPA_PLATFORM=offscreen SECTION_DB=$(SECTION_RESULTS)/3_place.odb SECTION_IMAGE=$(SECTION_BUILD)/placed.png SECTION_IMAGE_WIDTH=1000 \
		openroad -exit -no_init -no_splash -threads $(SECTION_CORES) \
		-log $(SECTION_LOGS)/placed_image.log flow/srf_section/image.tcl </dev/null
	@test -s $(SECTION_BUILD)/placed.png

section-clean:
	rm -rf $(SECTION_BUILD)
