# score_tile of the 120 MHz grade: the ECO revision's tile, synthesized and laid out anew
# at 8.333 ns. The make file follows eco/eco.mk, whose patched copy of the RTL it takes.

SCORE_TILE_120_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

score_tile_120_TOP := score_tile
score_tile_120_RTL = $(score_tile_eco_RTL)
score_tile_120_INCLUDE_DIR := $(ECO_RTL)
score_tile_120_BUILD := $(BUILD_DIR)/score_tile_120
score_tile_120_SDC := $(score_tile_120_BUILD)/constraints.sdc
score_tile_120_CONFIG := $(SCORE_TILE_120_DIR)/config.mk
score_tile_120_MACRO_LIBS := $(score_tile_MACRO_LIBS)
score_tile_120_MACRO_LEFS := $(score_tile_MACRO_LEFS)
score_tile_120_DONT_USE := $(score_tile_DONT_USE)
score_tile_120_KEEP_MODULES := $(score_tile_KEEP_MODULES)
score_tile_120_SCAN_OUTPUTS := $(score_tile_SCAN_OUTPUTS)
score_tile_120_EQUIV_CONSTANTS := $(score_tile_EQUIV_CONSTANTS)
score_tile_120_CLOCK_SKEW := $(score_tile_CLOCK_SKEW)
score_tile_120_LAYOUT_EXTRA = $(wildcard $(SCORE_TILE_DIR)/*.tcl $(SCORE_TILE_DIR)/config.mk)

$(eval $(call tool_rules,score_tile_120))

$(score_tile_120_SYNTH_STAMP): $(ECO_SRC_DONE) $(score_tile_120_SDC)
$(score_tile_120_LAYOUT_STAMP): $(score_tile_120_SDC)

# Constraints in the order that sign-off reads them, as one file for the flow. The file is
# rewritten only when its content changes.
SCORE_TILE_120_SDC_FILES := $(PROJECT_ROOT)/constraints/grade_120.sdc $(PROJECT_ROOT)/constraints/score_tile.sdc \
	$(PROJECT_ROOT)/flow/eco/score_tile_eco.sdc $(PROJECT_ROOT)/constraints/score_tile_120.sdc

$(score_tile_120_SDC): FORCE
	mkdir -p $(@D)
	cat $(SCORE_TILE_120_SDC_FILES) > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

# SRAM views for the layout, the same run-time copies as the tile's
SCORE_TILE_120_LIBERTY := $(score_tile_120_BUILD)/orfs/liberty
SCORE_TILE_120_SRAM_LIBS := $(patsubst $(SCORE_TILE_LIBERTY)/%,$(SCORE_TILE_120_LIBERTY)/%,$(SCORE_TILE_SRAM_LIBS))

$(SCORE_TILE_120_LIBERTY)/%.lib: $(SCORE_TILE_LIBERTY)/%.lib
	mkdir -p $(@D)
	cp $< $@

$(score_tile_120_RESULTS)/1_2_yosys.v: $(SCORE_TILE_120_SRAM_LIBS)

# Floorplan scripts, generated from the SRAM's LEF with the correction pins in the window
SCORE_TILE_120_GENERATED := $(SCORE_TILE_120_DIR)/floorplan.mk $(SCORE_TILE_120_DIR)/macro_placement.tcl \
	$(SCORE_TILE_120_DIR)/pin_placement.tcl

$(SCORE_TILE_120_GENERATED) &: $(SCORE_TILE_DIR)/floorplan.py $(score_tile_MACRO_LEFS)
	python3 $(SCORE_TILE_DIR)/floorplan.py --sram-lef $(score_tile_MACRO_LEFS) --out $(SCORE_TILE_120_DIR) \
	    --correction-pins

.PHONY: score_tile_120-gds score_tile_120-abstract score_tile_120-place
score_tile_120-place: $(SCORE_TILE_120_GENERATED) score_tile_120-stage-place $(score_tile_120_RESULTS)/3_place.odb.def

score_tile_120-gds: $(SCORE_TILE_120_GENERATED) score_tile_120-stage-finish
	$(MAKE) score_tile_120-abstract

# Abstract views, written as the tile's are: from a copy without driving cells, one corner
# a session
SCORE_TILE_120_VIEWS := $(score_tile_120_BUILD)/orfs/results/$(PLATFORM)/score_tile/views
SCORE_TILE_120_VIEW_DIR := $(score_tile_120_BUILD)/views
TILE_120_VIEW_SDC ?= $(score_tile_120_RESULTS)/$(TILE_VIEW_STAGE).sdc
score_tile_120-abstract:
	mkdir -p $(SCORE_TILE_120_VIEWS) $(SCORE_TILE_120_VIEW_DIR)
	cp $(score_tile_120_RESULTS)/$(TILE_VIEW_STAGE).odb $(SCORE_TILE_120_VIEWS)/
	grep -v "^set_driving_cell" $(TILE_120_VIEW_SDC) > $(SCORE_TILE_120_VIEWS)/$(TILE_VIEW_STAGE).sdc
	if [ -f $(score_tile_120_RESULTS)/$(TILE_VIEW_STAGE).spef ]; then \
	    cp $(score_tile_120_RESULTS)/$(TILE_VIEW_STAGE).spef $(SCORE_TILE_120_VIEWS)/; fi
	for corner in $(TILE_VIEW_CORNERS); do \
	    $(score_tile_120_FLOW) do-generate_abstract FLOW_VARIANT=views ABSTRACT_SOURCE=$(TILE_VIEW_STAGE) CORNERS=$$corner || exit 1; \
	    cp $(SCORE_TILE_120_VIEWS)/score_tile_$$corner.lib $(SCORE_TILE_120_VIEW_DIR)/; \
	done
	cp $(SCORE_TILE_120_VIEWS)/score_tile.lef $(SCORE_TILE_120_VIEW_DIR)/

# CI: the tile through global placement, its equivalence and floorplan check, and first views
# from the placed tile where no routed ones exist yet
TILE_120_GP_DEF := $(score_tile_120_RESULTS)/3_3_place_gp.odb.def
TILE_120_CHECK = $(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --level score_tile --spares \
	--config $(score_tile_CONFIG) --config $(score_tile_120_CONFIG) --floorplan $(SCORE_TILE_120_DIR)/floorplan.mk

.PHONY: tile-120-ci check-floorplan-120 tile-120-ci-views
tile-120-ci: $(SCORE_TILE_120_GENERATED) $(score_tile_120_RESULTS)/1_2_yosys.v
	$(score_tile_120_FLOW) $(score_tile_120_RESULTS)/3_3_place_gp.odb
	$(MAKE) $(TILE_120_GP_DEF)
	$(MAKE) score_tile_120-equiv

# The check must also be seen to fail on the spares: a copy without one cluster of the band.
check-floorplan-120: tile-120-ci
	$(TILE_120_CHECK) --def $(TILE_120_GP_DEF)
	$(call without_cluster,band_r00c1,$(TILE_120_GP_DEF),$(score_tile_120_BUILD)/no_cluster.def)
	@$(call must_fail,$(TILE_120_CHECK) --def $(score_tile_120_BUILD)/no_cluster.def,logic cells farther than)

tile-120-ci-views: tile-120-ci
	test -f $(SCORE_TILE_120_VIEW_DIR)/score_tile_slow.lib || $(MAKE) score_tile_120-abstract \
	    TILE_VIEW_STAGE=3_3_place_gp TILE_120_VIEW_SDC=$(score_tile_120_RESULTS)/2_floorplan.sdc
