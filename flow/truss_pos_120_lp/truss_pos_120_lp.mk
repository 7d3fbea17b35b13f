# Truss-POS chip top of the 120 MHz grade's low-power revision: the power patch on the metal
# revision's copy, synthesized with register clock gates and laid out on the revision's tiles
# in the grade's die, pad ring and tile places

TRUSS_POS_120_LP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

SCORE_TILE_120_LP_VIEW_DIR ?= $(BUILD_DIR)/score_tile_120_lp/views
truss_pos_120_lp_TOP := truss_pos
LP_TILE_RTL = $(LP_RTL)/score_tile.sv $(LP_RTL)/truss_sram.sv $(LP_RTL)/truss_clock_gate_row.sv \
	$(wildcard $(LP_RTL)/tile_*.sv)
truss_pos_120_lp_RTL = $(LP_RTL)/truss_pkg.sv \
	$(filter-out $(LP_RTL)/truss_pkg.sv $(LP_TILE_RTL),$(sort $(wildcard $(LP_RTL)/*.sv)))
truss_pos_120_lp_INCLUDE_DIR := $(LP_RTL)
truss_pos_120_lp_BUILD := $(BUILD_DIR)/truss_pos_120_lp
truss_pos_120_lp_SDC := $(truss_pos_120_lp_BUILD)/constraints.sdc
truss_pos_120_lp_CONFIG := $(TRUSS_POS_120_LP_DIR)/config.mk
truss_pos_120_lp_MACRO_LIBS := $(filter-out $(TRUSS_POS_TILE_VIEWS)/%,$(truss_pos_MACRO_LIBS)) \
	$(SCORE_TILE_120_LP_VIEW_DIR)/score_tile_slow.lib
truss_pos_120_lp_MACRO_LEFS := $(filter-out $(TRUSS_POS_TILE_VIEWS)/%,$(truss_pos_MACRO_LEFS)) \
	$(SCORE_TILE_120_LP_VIEW_DIR)/score_tile.lef
truss_pos_120_lp_DONT_USE := $(filter-out sg13g2_slgcp_1,$(truss_pos_DONT_USE))
truss_pos_120_lp_CLOCK_GATING := sg13g2_slgcp_1 4 8
truss_pos_120_lp_SYNTH_SDC := $(PROJECT_ROOT)/constraints/truss_pos.synth.sdc
truss_pos_120_lp_KEEP_MODULES := $(truss_pos_KEEP_MODULES)
truss_pos_120_lp_CLOCK_SKEW := $(truss_pos_CLOCK_SKEW)
truss_pos_120_lp_SCAN_OUTPUTS := $(truss_pos_SCAN_OUTPUTS)
truss_pos_120_lp_EQUIV_CONSTANTS := $(truss_pos_EQUIV_CONSTANTS)
truss_pos_120_lp_EQUIV_CLOCKS := $(truss_pos_EQUIV_CLOCKS)
truss_pos_120_lp_EQUIV_MULTICLOCK := $(truss_pos_EQUIV_MULTICLOCK)
truss_pos_120_lp_LAYOUT_EXTRA = $(wildcard $(TRUSS_POS_DIR)/*.tcl $(TRUSS_POS_DIR)/*.mk $(TRUSS_POS_DIR)/*.py \
	$(TRUSS_POS_120_DIR)/*.tcl $(TRUSS_POS_120_DIR)/config.mk)

$(eval $(call tool_rules,truss_pos_120_lp))

$(truss_pos_120_lp_SYNTH_STAMP): $(LP_SRC_DONE) $(truss_pos_120_lp_SDC)
$(truss_pos_120_lp_LAYOUT_STAMP): $(truss_pos_120_lp_SDC)

# The grade top's constraints, joined into one file as its own rules join them
TRUSS_POS_120_LP_SDC_FILES := $(TRUSS_POS_120_SDC_FILES)

$(truss_pos_120_lp_SDC): FORCE
	mkdir -p $(@D)
	cat $(TRUSS_POS_120_LP_SDC_FILES) > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

.PHONY: truss_pos_120_lp-place truss_pos_120_lp-route truss_pos_120_lp-gds
truss_pos_120_lp-place: $(TRUSS_POS_GENERATED) truss_pos_120_lp-stage-place $(truss_pos_120_lp_RESULTS)/3_place.odb.def

truss_pos_120_lp-route: $(TRUSS_POS_GENERATED) truss_pos_120_lp-stage-finish $(truss_pos_120_lp_RESULTS)/6_final.odb.def

# Chip GDS: the flow's GDS with the revision's tiles merged in, then the seal ring and fill,
# made as the released top's
TRUSS_POS_120_LP_FINAL := $(truss_pos_120_lp_BUILD)/final

$(TRUSS_POS_120_LP_FINAL)/truss_pos_sealed.gds: $(truss_pos_120_lp_RESULTS)/6_final.gds
	mkdir -p $(@D)
	$(kit_klayout) $(KIT_SCRIPTS)/sealring.py -rd width=$(TRUSS_POS_DIE) -rd height=$(TRUSS_POS_DIE) \
	    -rd input=$< -rd output=$@ > $(@D)/sealring.log 2>&1 || (tail -20 $(@D)/sealring.log; exit 1)

$(TRUSS_POS_120_LP_FINAL)/truss_pos_core_fill.gds: $(TRUSS_POS_120_LP_FINAL)/truss_pos_sealed.gds $(TRUSS_POS_DIR)/fill_metal.py
	python3 $(TRUSS_POS_DIR)/fill_metal.py --area $(TRUSS_POS_CORE) --threads $(NUM_CORES) $< $@ \
	    > $(@D)/core_fill.log 2>&1 || (tail -20 $(@D)/core_fill.log; exit 1)
	cat $(@D)/core_fill.log

$(TRUSS_POS_120_LP_FINAL)/truss_pos_metal_fill.gds: $(TRUSS_POS_120_LP_FINAL)/truss_pos_core_fill.gds
	$(kit_klayout) $(KIT_SCRIPTS)/filler.py -rd output_file=$@ -rd no_activ $< \
	    > $(@D)/metal_fill.log 2>&1 || (tail -20 $(@D)/metal_fill.log; exit 1)

$(TRUSS_POS_120_LP_FINAL)/truss_pos.gds: $(TRUSS_POS_120_LP_FINAL)/truss_pos_metal_fill.gds $(TRUSS_POS_DIR)/fill_front_end.py
	python3 $(TRUSS_POS_DIR)/fill_front_end.py $< $@ > $(@D)/front_end_fill.log
	cat $(@D)/front_end_fill.log

truss_pos_120_lp-gds: truss_pos_120_lp-route
	$(MAKE) $(TRUSS_POS_120_LP_FINAL)/truss_pos.gds

# CI: the revision's floorplan against the same pad, tile and layer targets as the released top's
.PHONY: check-top-floorplan-120-lp
check-top-floorplan-120-lp: TRUSS_POS_TILE_VIEWS := $(SCORE_TILE_120_LP_VIEW_DIR)
check-top-floorplan-120-lp: $(TRUSS_POS_GENERATED) truss_pos_120_lp-stage-floorplan
	$(truss_pos_120_lp_FLOW) 2_floorplan.odb.def
	$(call top_check,$(truss_pos_120_lp_RESULTS)/2_floorplan.odb.def)

# CI: the spare cells, which exist from global placement on, and the same check on a copy
# without one cluster of the spine
TOP_120_LP_GP_DEF := $(truss_pos_120_lp_RESULTS)/3_3_place_gp.odb.def
top_spare_check_lp = set -o pipefail; openroad -python -exit -no_splash scripts/check_top_floorplan.py --spares --def $(1) \
	$(foreach lef,sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70,--lef $(PLATFORM_DIR)/lef/$(lef).lef) \
	--lef $(SCORE_TILE_120_LP_VIEW_DIR)/score_tile.lef 2>&1 | grep -v "^\[INFO\|ORD-0039"

.PHONY: check-top-spares-120-lp
check-top-spares-120-lp: $(TRUSS_POS_GENERATED) $(truss_pos_120_lp_RESULTS)/1_2_yosys.v
	$(truss_pos_120_lp_FLOW) $(truss_pos_120_lp_RESULTS)/3_3_place_gp.odb
	$(truss_pos_120_lp_FLOW) 3_3_place_gp.odb.def
	$(call top_spare_check_lp,$(TOP_120_LP_GP_DEF))
	$(call without_cluster,spine_r05c1,$(TOP_120_LP_GP_DEF),$(truss_pos_120_lp_BUILD)/no_cluster.def)
	@$(call must_fail,$(call top_spare_check_lp,$(truss_pos_120_lp_BUILD)/no_cluster.def),logic cells farther than)
