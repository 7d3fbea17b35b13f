# Truss-POS chip top of the 120 MHz grade: the ECO revision's top, synthesized and laid out
# anew at 8.333 ns on the grade's tiles, in the released die, pad ring and tile places

TRUSS_POS_120_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

SCORE_TILE_120_VIEW_DIR ?= $(BUILD_DIR)/score_tile_120/views
truss_pos_120_TOP := truss_pos
truss_pos_120_RTL = $(ECO_TOP_RTL)
truss_pos_120_INCLUDE_DIR := $(ECO_RTL)
truss_pos_120_BUILD := $(BUILD_DIR)/truss_pos_120
truss_pos_120_SDC := $(truss_pos_120_BUILD)/constraints.sdc
truss_pos_120_CONFIG := $(TRUSS_POS_120_DIR)/config.mk
truss_pos_120_MACRO_LIBS := $(filter-out $(TRUSS_POS_TILE_VIEWS)/%,$(truss_pos_MACRO_LIBS)) \
	$(SCORE_TILE_120_VIEW_DIR)/score_tile_slow.lib
truss_pos_120_MACRO_LEFS := $(filter-out $(TRUSS_POS_TILE_VIEWS)/%,$(truss_pos_MACRO_LEFS)) \
	$(SCORE_TILE_120_VIEW_DIR)/score_tile.lef
truss_pos_120_DONT_USE := $(truss_pos_DONT_USE)
truss_pos_120_KEEP_MODULES := $(truss_pos_KEEP_MODULES)
truss_pos_120_CLOCK_SKEW := $(truss_pos_CLOCK_SKEW)
truss_pos_120_SCAN_OUTPUTS := $(truss_pos_SCAN_OUTPUTS)
truss_pos_120_EQUIV_CONSTANTS := $(truss_pos_EQUIV_CONSTANTS)
truss_pos_120_EQUIV_CLOCKS := $(truss_pos_EQUIV_CLOCKS)
truss_pos_120_EQUIV_MULTICLOCK := $(truss_pos_EQUIV_MULTICLOCK)
truss_pos_120_LAYOUT_EXTRA = $(wildcard $(TRUSS_POS_DIR)/*.tcl $(TRUSS_POS_DIR)/*.mk $(TRUSS_POS_DIR)/*.py)

$(eval $(call tool_rules,truss_pos_120))

$(truss_pos_120_SYNTH_STAMP): $(ECO_SRC_DONE) $(truss_pos_120_SDC)
$(truss_pos_120_LAYOUT_STAMP): $(truss_pos_120_SDC)

# Constraints in the order that sign-off reads them, as one file for the flow
TRUSS_POS_120_SDC_FILES := $(PROJECT_ROOT)/constraints/grade_120.sdc $(PROJECT_ROOT)/constraints/truss_pos.func.sdc

$(truss_pos_120_SDC): FORCE
	mkdir -p $(@D)
	cat $(TRUSS_POS_120_SDC_FILES) > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

.PHONY: truss_pos_120-place truss_pos_120-route truss_pos_120-gds
truss_pos_120-place: $(TRUSS_POS_GENERATED) truss_pos_120-stage-place $(truss_pos_120_RESULTS)/3_place.odb.def

truss_pos_120-route: $(TRUSS_POS_GENERATED) truss_pos_120-stage-finish $(truss_pos_120_RESULTS)/6_final.odb.def

# Chip GDS: the flow's GDS with the grade's tiles merged in, then the seal ring and fill,
# made as the released top's
TRUSS_POS_120_FINAL := $(truss_pos_120_BUILD)/final

$(TRUSS_POS_120_FINAL)/truss_pos_sealed.gds: $(truss_pos_120_RESULTS)/6_final.gds
	mkdir -p $(@D)
	$(kit_klayout) $(KIT_SCRIPTS)/sealring.py -rd width=$(TRUSS_POS_DIE) -rd height=$(TRUSS_POS_DIE) \
	    -rd input=$< -rd output=$@ > $(@D)/sealring.log 2>&1 || (tail -20 $(@D)/sealring.log; exit 1)

$(TRUSS_POS_120_FINAL)/truss_pos_core_fill.gds: $(TRUSS_POS_120_FINAL)/truss_pos_sealed.gds $(TRUSS_POS_DIR)/fill_metal.py
	python3 $(TRUSS_POS_DIR)/fill_metal.py --area $(TRUSS_POS_CORE) --threads $(NUM_CORES) $< $@ \
	    > $(@D)/core_fill.log 2>&1 || (tail -20 $(@D)/core_fill.log; exit 1)
	cat $(@D)/core_fill.log

$(TRUSS_POS_120_FINAL)/truss_pos_metal_fill.gds: $(TRUSS_POS_120_FINAL)/truss_pos_core_fill.gds
	$(kit_klayout) $(KIT_SCRIPTS)/filler.py -rd output_file=$@ -rd no_activ $< \
	    > $(@D)/metal_fill.log 2>&1 || (tail -20 $(@D)/metal_fill.log; exit 1)

$(TRUSS_POS_120_FINAL)/truss_pos.gds: $(TRUSS_POS_120_FINAL)/truss_pos_metal_fill.gds $(TRUSS_POS_DIR)/fill_front_end.py
	python3 $(TRUSS_POS_DIR)/fill_front_end.py $< $@ > $(@D)/front_end_fill.log
	cat $(@D)/front_end_fill.log

truss_pos_120-gds: truss_pos_120-route
	$(MAKE) $(TRUSS_POS_120_FINAL)/truss_pos.gds

# CI: the grade's floorplan against the same pad, tile and layer targets as the released top's
.PHONY: check-top-floorplan-120
check-top-floorplan-120: TRUSS_POS_TILE_VIEWS := $(SCORE_TILE_120_VIEW_DIR)
check-top-floorplan-120: $(TRUSS_POS_GENERATED) truss_pos_120-stage-floorplan
	$(truss_pos_120_FLOW) 2_floorplan.odb.def
	$(call top_check,$(truss_pos_120_RESULTS)/2_floorplan.odb.def)

# CI: the spare cells, which exist from global placement on, and the same check on a copy
# without one cluster of the spine
TOP_120_GP_DEF := $(truss_pos_120_RESULTS)/3_3_place_gp.odb.def
top_spare_check = set -o pipefail; openroad -python -exit -no_splash scripts/check_top_floorplan.py --spares --def $(1) \
	$(foreach lef,sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70,--lef $(PLATFORM_DIR)/lef/$(lef).lef) \
	--lef $(SCORE_TILE_120_VIEW_DIR)/score_tile.lef 2>&1 | grep -v "^\[INFO\|ORD-0039"

.PHONY: check-top-spares-120
check-top-spares-120: $(TRUSS_POS_GENERATED) $(truss_pos_120_RESULTS)/1_2_yosys.v
	$(truss_pos_120_FLOW) $(truss_pos_120_RESULTS)/3_3_place_gp.odb
	$(truss_pos_120_FLOW) 3_3_place_gp.odb.def
	$(call top_spare_check,$(TOP_120_GP_DEF))
	$(call without_cluster,spine_r05c1,$(TOP_120_GP_DEF),$(truss_pos_120_BUILD)/no_cluster.def)
	@$(call must_fail,$(call top_spare_check,$(truss_pos_120_BUILD)/no_cluster.def),logic cells farther than)
