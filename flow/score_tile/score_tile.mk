# score_tile partition: synthesis, layout, abstract views and reports

SCORE_TILE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(SCORE_TILE_DIR)/../..)
include $(PROJECT_ROOT)/tools/tools.mk

SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist

score_tile_RTL ?= $(PROJECT_ROOT)/rtl/truss_pkg.sv $(PROJECT_ROOT)/rtl/truss_sram.sv \
	$(sort $(wildcard $(PROJECT_ROOT)/rtl/tile_*.sv)) $(PROJECT_ROOT)/rtl/score_tile.sv
score_tile_SDC := $(PROJECT_ROOT)/constraints/score_tile.sdc
score_tile_CONFIG := $(SCORE_TILE_DIR)/config.mk
score_tile_BUILD := $(BUILD_DIR)/score_tile
score_tile_MACRO_LIBS := $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
score_tile_MACRO_LEFS := $(PLATFORM_DIR)/lef/$(SRAM).lef
score_tile_DONT_USE := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
score_tile_KEEP_MODULES :=
score_tile_SCAN_OUTPUTS := scan_out
score_tile_EQUIV_CONSTANTS := scan_en: 0

# The SRAM clocks must stay within 0.5 ns of the registers' mean arrival, and the port
# registers within 0.3 ns. Left free, the tree clocked the SRAMs 0.75 ns early.
score_tile_CLOCK_SKEW := 0.15

$(eval $(call tool_rules,score_tile))

# SRAM views for the layout
# The kit's SRAM Liberty states A_DOUT's max_capacitance in farads (6.4e-14) under a pF
# unit. The flow reads copies with 0.064 pF, the end of the pin's delay tables, because
# repair otherwise buffers every read data bit.
SCORE_TILE_LIBERTY := $(score_tile_BUILD)/orfs/liberty
SCORE_TILE_SRAM_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,\
	$(SCORE_TILE_LIBERTY)/$(SRAM)_$(corner).lib)

$(SCORE_TILE_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(@D)
	sed -E 's/(max_capacitance *: *)"6\.4e-14"/\10.064/' $< > $@
	grep -q "max_capacitance *: *0.064" $@

$(score_tile_RESULTS)/1_2_yosys.v: $(SCORE_TILE_SRAM_LIBS)

# Floorplan scripts, generated from the SRAM's LEF
SCORE_TILE_GENERATED := $(SCORE_TILE_DIR)/floorplan.mk $(SCORE_TILE_DIR)/macro_placement.tcl \
	$(SCORE_TILE_DIR)/pin_placement.tcl

$(SCORE_TILE_GENERATED) &: $(SCORE_TILE_DIR)/floorplan.py $(score_tile_MACRO_LEFS)
	python3 $(SCORE_TILE_DIR)/floorplan.py --sram-lef $(score_tile_MACRO_LEFS) --out $(SCORE_TILE_DIR)

.PHONY: score_tile-floorplan-scripts score_tile-floorplan score_tile-place score_tile-abstract score_tile-report
score_tile-floorplan-scripts: $(SCORE_TILE_GENERATED)

score_tile-synth: $(SCORE_TILE_GENERATED)

score_tile-floorplan: $(SCORE_TILE_GENERATED) score_tile-stage-floorplan

score_tile-place: $(SCORE_TILE_GENERATED) score_tile-stage-place $(score_tile_RESULTS)/3_place.odb.def

# Routed tile with fill, its GDS, and the views for the top
.PHONY: score_tile-gds
score_tile-gds: $(SCORE_TILE_GENERATED) score_tile-stage-finish
	$(MAKE) score_tile-abstract

# Abstract views. They are written in a variant of their own from a copy of the stage whose
# constraints have no driving cells, since the top would otherwise count the clock port's
# driver into every arc, and one corner a session, since with several loaded every view
# gets the slow corner's clock-to-output. TILE_VIEW_STAGE picks an earlier stage for a
# first LEF.
TILE_VIEW_STAGE ?= 6_final
TILE_VIEW_CORNERS ?= fast typ slow
TILE_VIEW_SDC ?= $(score_tile_RESULTS)/$(TILE_VIEW_STAGE).sdc
SCORE_TILE_VIEWS := $(score_tile_BUILD)/orfs/results/$(PLATFORM)/score_tile/views
SCORE_TILE_VIEW_DIR := $(score_tile_BUILD)/views
score_tile-abstract:
	mkdir -p $(SCORE_TILE_VIEWS) $(SCORE_TILE_VIEW_DIR)
	cp $(score_tile_RESULTS)/$(TILE_VIEW_STAGE).odb $(SCORE_TILE_VIEWS)/
	grep -v "^set_driving_cell" $(TILE_VIEW_SDC) > $(SCORE_TILE_VIEWS)/$(TILE_VIEW_STAGE).sdc
	if [ -f $(score_tile_RESULTS)/$(TILE_VIEW_STAGE).spef ]; then \
	    cp $(score_tile_RESULTS)/$(TILE_VIEW_STAGE).spef $(SCORE_TILE_VIEWS)/; fi
	for corner in $(TILE_VIEW_CORNERS); do \
	    $(score_tile_FLOW) do-generate_abstract FLOW_VARIANT=views ABSTRACT_SOURCE=$(TILE_VIEW_STAGE) CORNERS=$$corner || exit 1; \
	    cp $(SCORE_TILE_VIEWS)/score_tile_$$corner.lib $(SCORE_TILE_VIEW_DIR)/; \
	done
	cp $(SCORE_TILE_VIEWS)/score_tile.lef $(SCORE_TILE_VIEW_DIR)/

# Timing at each corner and a picture of a saved stage (TILE_STAGE, default the placement)
TILE_STAGE ?= 3_place
SCORE_TILE_REPORTS := $(score_tile_BUILD)/reports
score_tile-report: $(SCORE_TILE_SRAM_LIBS)
	mkdir -p $(SCORE_TILE_REPORTS)
	for corner in slow fast; do \
	    TILE_SDC=$(score_tile_SDC) TILE_CORNER=$$corner TILE_RESULTS=$(score_tile_RESULTS) \
	    TILE_STAGE=$(TILE_STAGE) PLATFORM_DIR=$(PLATFORM_DIR) \
	    TILE_LIBERTY=$(SCORE_TILE_LIBERTY) TILE_REPORTS=$(SCORE_TILE_REPORTS) \
	    $(call pnr_script,$(SCORE_TILE_DIR)/report_stage.tcl) \
	    > $(SCORE_TILE_REPORTS)/$(TILE_STAGE)_timing_$$corner.txt 2>&1 || exit 1; \
	done
	$(score_tile_FLOW) $(TILE_STAGE).odb.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) TILE_DEF=$(score_tile_RESULTS)/$(TILE_STAGE).odb.def \
	    TILE_IMAGE=$(SCORE_TILE_REPORTS)/$(TILE_STAGE).png openroad -exit -no_init $(SCORE_TILE_DIR)/picture.tcl
