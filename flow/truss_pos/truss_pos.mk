# Truss-POS chip top: synthesis with the tiles as macros, floorplan with the pad ring, placement

TRUSS_POS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(TRUSS_POS_DIR)/../..)
include $(PROJECT_ROOT)/tools/tools.mk

# The tile's abstract and timing views, from its own flow
export TRUSS_POS_TILE_VIEWS ?= $(BUILD_DIR)/score_tile/views

# The tile's own RTL is left out: at this level score_tile is its views.
TRUSS_POS_TILE_RTL := $(PROJECT_ROOT)/rtl/score_tile.sv $(PROJECT_ROOT)/rtl/truss_sram.sv \
	$(wildcard $(PROJECT_ROOT)/rtl/tile_*.sv)
truss_pos_RTL ?= $(PROJECT_ROOT)/rtl/truss_pkg.sv \
	$(filter-out $(PROJECT_ROOT)/rtl/truss_pkg.sv $(TRUSS_POS_TILE_RTL),$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
truss_pos_SDC := $(PROJECT_ROOT)/constraints/truss_pos.func.sdc
truss_pos_CONFIG := $(TRUSS_POS_DIR)/config.mk
truss_pos_BUILD := $(BUILD_DIR)/truss_pos
truss_pos_MACRO_LIBS := $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(TRUSS_POS_TILE_VIEWS)/score_tile_slow.lib
truss_pos_MACRO_LEFS := $(PLATFORM_DIR)/lef/sg13g2_io.lef $(TRUSS_POS_TILE_VIEWS)/score_tile.lef
truss_pos_DONT_USE := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
truss_pos_KEEP_MODULES :=
truss_pos_SCAN_OUTPUTS :=
truss_pos_EQUIV_CONSTANTS := scan_en: 0, test_mode: 0

$(eval $(call tool_rules,truss_pos))

# Floorplan scripts, generated from the tile's outline and the SRAM's size
TRUSS_POS_GENERATED := $(TRUSS_POS_DIR)/floorplan.mk $(TRUSS_POS_DIR)/macro_placement.tcl

$(TRUSS_POS_GENERATED) &: $(TRUSS_POS_DIR)/floorplan.py $(PROJECT_ROOT)/flow/score_tile/floorplan.mk
	python3 $(TRUSS_POS_DIR)/floorplan.py --platform $(PLATFORM_DIR) --out $(TRUSS_POS_DIR)

.PHONY: truss_pos-floorplan-scripts truss_pos-floorplan truss_pos-place truss_pos-timing truss_pos-picture
truss_pos-floorplan-scripts: $(TRUSS_POS_GENERATED)

truss_pos-floorplan: $(TRUSS_POS_GENERATED) truss_pos-stage-floorplan $(truss_pos_RESULTS)/2_floorplan.odb.def

truss_pos-place: $(TRUSS_POS_GENERATED) truss_pos-stage-place $(truss_pos_RESULTS)/3_place.odb.def

# Slow-corner timing of the placed top, for triage
truss_pos-timing: $(truss_pos_RESULTS)/3_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) TRUSS_POS_TILE_VIEWS=$(TRUSS_POS_TILE_VIEWS) TRUSS_POS_ODB=$< \
	    TRUSS_POS_SDC=$(truss_pos_SDC) $(PNR_EXE) -exit $(TRUSS_POS_DIR)/timing_report.tcl \
	    > $(truss_pos_REPORTS)/3_place_timing.txt 2>&1
	grep -E "^(wns|tns|worst)" $(truss_pos_REPORTS)/3_place_timing.txt

# Picture of the placed top, drawn from its DEF
truss_pos-picture: $(truss_pos_RESULTS)/3_place.odb.def
	cd $(truss_pos_BUILD) && QT_QPA_PLATFORM=offscreen TRUSS_POS_DEF=$< \
	    TRUSS_POS_IMAGE=$(truss_pos_REPORTS)/3_place.png TRUSS_POS_TILE_LEF=$(TRUSS_POS_TILE_VIEWS)/score_tile.lef \
	    PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit $(TRUSS_POS_DIR)/picture.tcl
