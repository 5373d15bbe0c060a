TILE_BUILD := $(abspath build/srf_tile)
TILE_CONFIG := $(abspath flow/srf_tile/config.mk)
TILE_CORES ?= 8
PYTHON_EXE ?= python3
TILE_RESULTS = $(TILE_BUILD)/results/asap7/srf_tile/base
TILE_PLACED = $(TILE_RESULTS)/3_place.odb
TILE_OPENROAD = openroad -exit -no_init -no_splash -threads 4

# ORFS runs from the build folder, so that nothing is written beside the sources.
TILE_ORFS = $(MAKE) --no-print-directory -C $(TILE_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_BUILD) NUM_CORES=$(TILE_CORES)

.PHONY: tile-synth tile-floorplan tile-place tile-image tile-check-floorplan tile-check-floorplan-test tile-clean

# STAGES
tile-synth tile-floorplan tile-place: tile-%:
	mkdir -p $(TILE_BUILD)
	$(TILE_ORFS) $*

# A stage is rerun alone with tile-redo-floorplan or tile-redo-place, from the saved database before it,
# and one step with tile-step-STEP (tile-step-3_4_place_resized).
tile-redo-%:
	$(TILE_ORFS) clean_$* $*

tile-step-%:
	$(TILE_ORFS) do-$*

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

# The check must refuse the placed tile with one output pin moved off its input's y, and with one
# register's power pin left open.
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

tile-clean:
	rm -rf $(TILE_BUILD)
