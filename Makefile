# Stream register fabric section
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/tile.mk
-include flow/section.mk
include tests/four_state.mk

.PHONY: all lock bench function-tile function-section early-tile early-section ci

all: tile-place

# SIGN-OFF CHECKS
lock:
	signoff lock

# Mutants run at both levels because each level draws its own from its own RTL.
function-tile:
	signoff run signoff/srf_tile.toml --only lock,design,bench,mutants -j 4 --out build/signoff/function-tile

function-section:
	signoff run signoff/srf_section.toml --only lock,design,bench,mutants -j 4 --out build/signoff/function-section

early-tile: tile-place
	signoff run signoff/srf_tile.toml --early $(TILE_PLACED) -j 4 --out build/signoff/early-tile

early-section: section-synth
	signoff run signoff/srf_section.toml --early $(SECTION_RESULTS)/1_2_yosys.v -j 4 --out build/signoff/early-section

# CONTINUOUS INTEGRATION
# Each step's log is in build/ci; the last line counts the steps that passed and failed.
ci:
	scripts/ci.sh

# PROJECT TARGETS
# SLVT share and hold buffer share of a level's final database.
TARGET_TILE_DB = $(TILE_RESULTS)/6_final.odb

targets-tile:
	TARGET_DB=$(TARGET_TILE_DB) openroad -exit -no_init -no_splash -threads 4 scripts/check_targets.tcl

# The check must refuse a tile with half its cells on SLVT and an eighth named as hold buffers.
targets-test:
	mkdir -p build/targets
	TARGET_DB=$(TARGET_TILE_DB) TARGET_BAD=$(abspath build/targets/vt_and_hold.odb) \
		openroad -exit -no_init -no_splash -threads 4 tests/cases/vt_and_hold.tcl > build/targets/vt_and_hold.log 2>&1
	! TARGET_DB=build/targets/vt_and_hold.odb openroad -exit -no_init -no_splash -threads 4 \
		scripts/check_targets.tcl > build/targets/vt_and_hold_check.log 2>&1
	grep -q "^FAIL  SLVT cells" build/targets/vt_and_hold_check.log
	grep -q "^FAIL  hold buffers" build/targets/vt_and_hold_check.log
