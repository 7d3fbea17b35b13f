# score_tile of the 120 MHz grade's low-power revision: the power patch on the metal
# revision's copy, synthesized with register clock gates and laid out in the grade's tile
# outline, SRAM places and pins

SCORE_TILE_120_LP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

score_tile_120_lp_TOP := score_tile
score_tile_120_lp_RTL = $(LP_RTL)/truss_pkg.sv $(LP_RTL)/truss_sram.sv $(LP_RTL)/truss_clock_gate_row.sv \
	$(LP_RTL)/tile_bank.sv $(LP_RTL)/tile_lane.sv $(LP_RTL)/score_tile.sv
score_tile_120_lp_INCLUDE_DIR := $(LP_RTL)
score_tile_120_lp_BUILD := $(BUILD_DIR)/score_tile_120_lp
score_tile_120_lp_SDC := $(score_tile_120_lp_BUILD)/constraints.sdc
score_tile_120_lp_CONFIG := $(SCORE_TILE_120_LP_DIR)/config.mk
score_tile_120_lp_MACRO_LIBS := $(score_tile_MACRO_LIBS)
score_tile_120_lp_MACRO_LEFS := $(score_tile_MACRO_LEFS)
score_tile_120_lp_DONT_USE := $(filter-out sg13g2_slgcp_1,$(score_tile_DONT_USE))
score_tile_120_lp_KEEP_MODULES := $(score_tile_KEEP_MODULES)
score_tile_120_lp_SCAN_OUTPUTS := $(score_tile_SCAN_OUTPUTS)
score_tile_120_lp_EQUIV_CONSTANTS := $(score_tile_EQUIV_CONSTANTS)
score_tile_120_lp_CLOCK_SKEW := $(score_tile_CLOCK_SKEW)
score_tile_120_lp_LAYOUT_EXTRA = $(wildcard $(SCORE_TILE_DIR)/*.tcl $(SCORE_TILE_DIR)/config.mk \
	$(SCORE_TILE_120_DIR)/*.tcl $(SCORE_TILE_120_DIR)/*.mk)

# Register clock gates: at least four bits share an enable, and one gate drives at most
# eight flops, the cells' fanout limit, so that no tree is built behind a gate. The read
# register has no enable in the RTL and takes its gates from the RTL.
score_tile_120_lp_CLOCK_GATING := sg13g2_slgcp_1 4 8

$(eval $(call tool_rules,score_tile_120_lp))

$(score_tile_120_lp_SYNTH_STAMP): $(LP_SRC_DONE) $(score_tile_120_lp_SDC)
$(score_tile_120_lp_LAYOUT_STAMP): $(score_tile_120_lp_SDC)

# The grade tile's constraints, joined into one file as its own rules join them
$(score_tile_120_lp_SDC): FORCE
	mkdir -p $(@D)
	cat $(SCORE_TILE_120_SDC_FILES) > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

# SRAM views for the layout, the same run-time copies as the tile's
SCORE_TILE_120_LP_LIBERTY := $(score_tile_120_lp_BUILD)/orfs/liberty
SCORE_TILE_120_LP_SRAM_LIBS := $(patsubst $(SCORE_TILE_LIBERTY)/%,$(SCORE_TILE_120_LP_LIBERTY)/%,$(SCORE_TILE_SRAM_LIBS))

$(SCORE_TILE_120_LP_LIBERTY)/%.lib: $(SCORE_TILE_LIBERTY)/%.lib
	mkdir -p $(@D)
	cp $< $@

$(score_tile_120_lp_RESULTS)/1_2_yosys.v: $(SCORE_TILE_120_LP_SRAM_LIBS)

.PHONY: score_tile_120_lp-gds score_tile_120_lp-abstract score_tile_120_lp-place
score_tile_120_lp-place: $(SCORE_TILE_120_GENERATED) score_tile_120_lp-stage-place $(score_tile_120_lp_RESULTS)/3_place.odb.def

score_tile_120_lp-gds: $(SCORE_TILE_120_GENERATED) score_tile_120_lp-stage-finish
	$(MAKE) score_tile_120_lp-abstract

# Abstract views, one corner a session, from a copy without driving cells
SCORE_TILE_120_LP_VIEWS := $(score_tile_120_lp_BUILD)/orfs/results/$(PLATFORM)/score_tile/views
SCORE_TILE_120_LP_VIEW_DIR := $(score_tile_120_lp_BUILD)/views
TILE_120_LP_VIEW_SDC ?= $(score_tile_120_lp_RESULTS)/$(TILE_VIEW_STAGE).sdc
score_tile_120_lp-abstract:
	mkdir -p $(SCORE_TILE_120_LP_VIEWS) $(SCORE_TILE_120_LP_VIEW_DIR)
	cp $(score_tile_120_lp_RESULTS)/$(TILE_VIEW_STAGE).odb $(SCORE_TILE_120_LP_VIEWS)/
	grep -v "^set_driving_cell" $(TILE_120_LP_VIEW_SDC) > $(SCORE_TILE_120_LP_VIEWS)/$(TILE_VIEW_STAGE).sdc
	if [ -f $(score_tile_120_lp_RESULTS)/$(TILE_VIEW_STAGE).spef ]; then \
	    cp $(score_tile_120_lp_RESULTS)/$(TILE_VIEW_STAGE).spef $(SCORE_TILE_120_LP_VIEWS)/; fi
	for corner in $(TILE_VIEW_CORNERS); do \
	    $(score_tile_120_lp_FLOW) do-generate_abstract FLOW_VARIANT=views ABSTRACT_SOURCE=$(TILE_VIEW_STAGE) CORNERS=$$corner || exit 1; \
	    cp $(SCORE_TILE_120_LP_VIEWS)/score_tile_$$corner.lib $(SCORE_TILE_120_LP_VIEW_DIR)/; \
	done
	cp $(SCORE_TILE_120_LP_VIEWS)/score_tile.lef $(SCORE_TILE_120_LP_VIEW_DIR)/

# CI: the tile through global placement, its equivalence and floorplan check, and first views
# from the placed tile where no routed ones exist yet
TILE_120_LP_GP_DEF := $(score_tile_120_lp_RESULTS)/3_3_place_gp.odb.def
TILE_120_LP_CHECK = $(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --level score_tile --spares --read-pins \
	--config $(score_tile_CONFIG) --config $(score_tile_120_CONFIG) --floorplan $(SCORE_TILE_120_DIR)/floorplan.mk

.PHONY: tile-120-lp-ci check-floorplan-120-lp tile-120-lp-ci-views
tile-120-lp-ci: $(SCORE_TILE_120_GENERATED) $(score_tile_120_lp_RESULTS)/1_2_yosys.v
	$(score_tile_120_lp_FLOW) $(score_tile_120_lp_RESULTS)/3_3_place_gp.odb
	$(MAKE) $(TILE_120_LP_GP_DEF)
	$(MAKE) score_tile_120_lp-equiv

check-floorplan-120-lp: tile-120-lp-ci
	$(TILE_120_LP_CHECK) --def $(TILE_120_LP_GP_DEF)
	$(call without_cluster,band_r00c1,$(TILE_120_LP_GP_DEF),$(score_tile_120_lp_BUILD)/no_cluster.def)
	@$(call must_fail,$(TILE_120_LP_CHECK) --def $(score_tile_120_lp_BUILD)/no_cluster.def,logic cells farther than)

tile-120-lp-ci-views: tile-120-lp-ci
	test -f $(SCORE_TILE_120_LP_VIEW_DIR)/score_tile_slow.lib || $(MAKE) score_tile_120_lp-abstract \
	    TILE_VIEW_STAGE=3_3_place_gp TILE_120_LP_VIEW_SDC=$(score_tile_120_lp_RESULTS)/2_floorplan.sdc
