# Truss-POS: model, testbench, both levels' flows and sign-off

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(PROJECT_ROOT)/build
PYTHON ?= python3
SIGNOFF ?= signoff

.DEFAULT_GOAL := all

include flow/score_tile/score_tile.mk
include flow/truss_pos/truss_pos.mk
include scripts/checks.mk
include scripts/ci_top.mk
-include eco/eco.mk
-include flow/eco/eco_layout.mk
-include flow/handoff.mk

SHELL := /bin/bash

.PHONY: all ci model cases bench mutants early tile-ci check-floorplan signoff signoff-tile signoff-top summary

all: truss_pos-gds

# Reference model and generated cases
model:
	$(PYTHON) tests/test_model.py

cases:
	$(PYTHON) model/make_cases.py

# Testbench on the RTL at both levels
bench:
	$(SIGNOFF) run signoff/score_tile.toml --only lock,design,bench --out $(BUILD_DIR)/signoff_bench/score_tile
	$(SIGNOFF) run signoff/truss_pos.toml --only lock,design,bench --out $(BUILD_DIR)/signoff_bench/truss_pos

mutants:
	$(SIGNOFF) run signoff/truss_pos.toml --only mutants,coverage --out $(BUILD_DIR)/signoff_mutants

# The tile through global placement, its equivalence with the RTL, and the
# placed layout against the floorplan and scan targets
TILE_GP_ODB := $(score_tile_RESULTS)/3_3_place_gp.odb
TILE_GP_DEF := $(score_tile_RESULTS)/3_3_place_gp.odb.def

tile-ci: score_tile-floorplan-scripts $(score_tile_RESULTS)/1_2_yosys.v
	$(score_tile_FLOW) $(TILE_GP_ODB)
	$(MAKE) $(TILE_GP_DEF)
	$(MAKE) score_tile-equiv

# The top's synthesis needs the tile's views. Where no routed views exist yet (a
# clean checkout), first views are written from the globally placed tile.
tile-ci-views: tile-ci
	test -f $(SCORE_TILE_VIEW_DIR)/score_tile_slow.lib || $(MAKE) score_tile-abstract \
	    TILE_VIEW_STAGE=3_3_place_gp TILE_VIEW_SDC=$(score_tile_RESULTS)/2_floorplan.sdc

TILE_CHECK = $(PYTHON) scripts/check_floorplan.py --level score_tile \
	--config flow/score_tile/config.mk --floorplan flow/score_tile/floorplan.mk

# The check must also be seen to fail: a copy with the lower SRAM unmirrored.
check-floorplan:
	$(TILE_CHECK) --def $(TILE_GP_DEF)
	sed -E 's/(u_bank.u_sram_word0.u_macro \S+ \+ FIXED \( [0-9]+ [0-9]+ \)) FS/\1 N/' \
	    $(TILE_GP_DEF) > $(score_tile_BUILD)/unmirrored.def
	! $(TILE_CHECK) --def $(score_tile_BUILD)/unmirrored.def

# Constraints and taps before routing, on each level
early:
	$(SIGNOFF) run signoff/score_tile.toml --early $(TILE_GP_DEF) --out $(BUILD_DIR)/signoff_early/score_tile
	$(SIGNOFF) run signoff/truss_pos.toml --early $(truss_pos_NETLIST) --out $(BUILD_DIR)/signoff_early/truss_pos

CI_STEPS := model bench mutants tile-ci check-floorplan tile-ci-views truss_pos-synth top-ci check-top-floorplan check-utilization early

# make stops at the first step that fails, so reaching the end means every step passed.
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Full sign-off of both levels, tile first
signoff-tile: score_tile-gds
	$(SIGNOFF) run signoff/score_tile.toml

signoff-top: signoff-tile truss_pos-gds
	$(SIGNOFF) run signoff/truss_pos.toml

# Idle power runs for the power ratio, after the whole runs
signoff-idle:
	$(SIGNOFF) run signoff/score_tile.toml --only power -D power_run=idle --out $(BUILD_DIR)/signoff/score_tile.idle
	$(SIGNOFF) run signoff/truss_pos.toml --only power -D power_run=idle --out $(BUILD_DIR)/signoff/truss_pos.idle

signoff: signoff-tile signoff-top signoff-idle own-checks own-checks-fail
