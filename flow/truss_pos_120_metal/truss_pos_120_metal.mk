# Metal-only revision of the 120 MHz grade's top: the hand-written delta on the spare cells
# of the grade's routed top and then the receiver mend's, rerouted on Metal2 to Metal4 with
# every other wire held (the mend's Metal5 nets up to Metal5), and finished by the grade's
# own last steps and chip GDS scripts. The tiles are the grade's.

METAL_LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
METAL_BUILD := $(BUILD_DIR)/truss_pos_120_metal
METAL_STAGES := $(METAL_BUILD)/layout
METAL_STAMPS := $(METAL_BUILD)/stamps
METAL_WORK := $(METAL_BUILD)/orfs
METAL_RESULTS := $(METAL_WORK)/results/$(PLATFORM)/truss_pos/base
METAL_FINAL := $(METAL_BUILD)/final
METAL_START := $(truss_pos_120_RESULTS)
METAL_DELTA := $(PROJECT_ROOT)/eco/metal_delta.json

# The delta is read with tcllib's json package.
# Spares are taken from the clusters within this many um of the register file's centre
# (Manhattan), which holds the four or five clusters at the spine's north end.
METAL_REACH_UM ?= 450
# Hold through the change must keep the margin of the grade's own layout flow.
METAL_HOLD_MARGIN ?= 0.1
METAL_BOTTOM_LAYER := Metal2
METAL_TOP_LAYER := Metal4

METAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(SCORE_TILE_120_VIEW_DIR)/score_tile_slow.lib
METAL_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(SCORE_TILE_120_VIEW_DIR)/score_tile_fast.lib
METAL_ROUTER_EDITS := $(TOOLS_DIR)/router/metal_edits.tcl
METAL_SETTINGS = TCLLIBPATH=/usr/share/tcltk/tcllib2.0 METAL_ROUTER_EDITS=$(METAL_ROUTER_EDITS) PLATFORM_DIR=$(PLATFORM_DIR) ECO_SLOW_LIBS="$(METAL_SLOW_LIBS)" ECO_FAST_LIBS="$(METAL_FAST_LIBS)" \
	ECO_SDC="$(truss_pos_120_SDC)" TRUSS_POS_LAYOUT=1 ECO_ROUTING_LAYERS=$(TRUSS_POS_DIR)/routing_layers.tcl \
	METAL_REACH_UM=$(METAL_REACH_UM) METAL_HOLD_MARGIN=$(METAL_HOLD_MARGIN) METAL_BOTTOM_LAYER=$(METAL_BOTTOM_LAYER) \
	METAL_TOP_LAYER=$(METAL_TOP_LAYER)

# $(call metal_stage,SCRIPT,LOG,SETTINGS)
metal_stage = @echo "$(1) -> $@ (log $(2))"; env $(3) $(call pnr_script,$(METAL_LAYOUT_DIR)/$(1)) > $(2) 2>&1 \
	|| { tail -30 $(2); echo "metal stage $(1) failed, log $(2)"; exit 1; }; grep "^ECO:" $(2)

# Delta on spares
$(METAL_STAMPS)/delta.sha256: $(METAL_START)/6_final.odb FORCE
	$(call eco_stamp,$< $(METAL_DELTA) $(METAL_LAYOUT_DIR)/metal_delta.tcl $(ECO_ENGINE) \
	    $(SCORE_TILE_120_VIEW_DIR)/score_tile_slow.lib,$(METAL_SETTINGS))

$(METAL_STAGES)/1_delta.odb: $(METAL_STAMPS)/delta.sha256
	mkdir -p $(@D)
	$(call metal_stage,metal_delta.tcl,$(METAL_BUILD)/1_delta.log,$(METAL_SETTINGS) \
	    ECO_IN=$(METAL_START)/6_final.odb METAL_DELTA=$(METAL_DELTA) METAL_REPORT=$(METAL_BUILD)/delta.txt ECO_OUT=$@)

# The receiver mend's delta, on spares of its own near the event receiver
METAL_MEND_SETTINGS = $(METAL_SETTINGS) METAL_ANCHOR='$(MEND_ANCHOR)'

$(METAL_STAMPS)/mend.sha256: $(METAL_STAGES)/1_delta.odb FORCE
	$(call eco_stamp,$< $(MEND_DELTA) $(METAL_LAYOUT_DIR)/metal_delta.tcl $(ECO_ENGINE),$(METAL_MEND_SETTINGS))

$(METAL_STAGES)/1_mend.odb: $(METAL_STAMPS)/mend.sha256
	$(call metal_stage,metal_delta.tcl,$(METAL_BUILD)/1_mend.log,$(METAL_MEND_SETTINGS) \
	    ECO_IN=$(METAL_STAGES)/1_delta.odb METAL_DELTA=$(MEND_DELTA) METAL_REPORT=$(METAL_BUILD)/mend.txt ECO_OUT=$@)

# Routing of the touched nets
METAL_ROUTE_SETTINGS = $(METAL_SETTINGS) METAL_NEW_NETS='metal_* $(MEND_NEW_NETS)' \
	METAL_REROUTE_TOP_LAYER=$(MEND_REROUTE_TOP_LAYER) METAL_LET_MOVE=$(MEND_LET_MOVE)

$(METAL_STAMPS)/route.sha256: $(METAL_STAGES)/1_mend.odb FORCE
	$(call eco_stamp,$< $(METAL_LAYOUT_DIR)/metal_route.tcl $(ECO_ENGINE) $(METAL_ROUTER_EDITS),$(METAL_ROUTE_SETTINGS))

$(METAL_STAGES)/2_route.odb: $(METAL_STAMPS)/route.sha256
	$(call metal_stage,metal_route.tcl,$(METAL_BUILD)/2_route.log,$(METAL_ROUTE_SETTINGS) \
	    ECO_IN=$(METAL_STAGES)/1_mend.odb ECO_DRC_REPORT=$(METAL_BUILD)/2_route_drc.rpt \
	    ECO_OUT=$@ ECO_OUT_SDC=$(METAL_STAGES)/2_route.sdc)

# The grade's final steps: the final database, DEF, netlist and SPEF, then the flow's GDS
# with the grade's tiles merged in
METAL_FLOW = $(truss_pos_120_FLOW) WORK_HOME=$(METAL_WORK)

$(METAL_BUILD)/constraints.sdc: $(truss_pos_120_SDC)
	mkdir -p $(@D)
	cp $< $@

$(METAL_STAMPS)/final.sha256: $(METAL_STAGES)/2_route.odb $(METAL_BUILD)/constraints.sdc FORCE
	$(call eco_stamp,$< $(METAL_STAGES)/2_route.sdc $(METAL_BUILD)/constraints.sdc $(truss_pos_120_CONFIG) \
	    $(SCORE_TILE_120_VIEW_DIR)/score_tile.lef,)

$(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.gds &: $(METAL_STAMPS)/final.sha256
	rm -rf $(METAL_RESULTS) && mkdir -p $(METAL_RESULTS)
	cp $(METAL_STAGES)/2_route.odb $(METAL_RESULTS)/6_1_fill.odb
	cp $(METAL_STAGES)/2_route.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(METAL_STAGES)/2_route.sdc $(METAL_RESULTS)/6_final.sdc
	$(METAL_FLOW) do-6_report > $(METAL_BUILD)/6_report.log 2>&1 || { tail -30 $(METAL_BUILD)/6_report.log; exit 1; }
	$(METAL_FLOW) do-gds > $(METAL_BUILD)/6_gds.log 2>&1 || { tail -30 $(METAL_BUILD)/6_gds.log; exit 1; }

# Chip GDS: seal ring and fill by the grade's scripts. Each fill step is a function of the
# drawn layers around it, so the fill differs from the base's only where the wires changed.
$(METAL_FINAL)/truss_pos_sealed.gds: $(METAL_RESULTS)/6_final.gds
	mkdir -p $(@D)
	$(kit_klayout) $(KIT_SCRIPTS)/sealring.py -rd width=$(TRUSS_POS_DIE) -rd height=$(TRUSS_POS_DIE) \
	    -rd input=$< -rd output=$@ > $(@D)/sealring.log 2>&1 || (tail -20 $(@D)/sealring.log; exit 1)

$(METAL_FINAL)/truss_pos_core_fill.gds: $(METAL_FINAL)/truss_pos_sealed.gds $(TRUSS_POS_DIR)/fill_metal.py
	python3 $(TRUSS_POS_DIR)/fill_metal.py --area $(TRUSS_POS_CORE) --threads $(NUM_CORES) $< $@ \
	    > $(@D)/core_fill.log 2>&1 || (tail -20 $(@D)/core_fill.log; exit 1)
	cat $(@D)/core_fill.log

$(METAL_FINAL)/truss_pos_metal_fill.gds: $(METAL_FINAL)/truss_pos_core_fill.gds
	$(kit_klayout) $(KIT_SCRIPTS)/filler.py -rd output_file=$@ -rd no_activ $< \
	    > $(@D)/metal_fill.log 2>&1 || (tail -20 $(@D)/metal_fill.log; exit 1)

$(METAL_FINAL)/truss_pos.gds: $(METAL_FINAL)/truss_pos_metal_fill.gds $(TRUSS_POS_DIR)/fill_front_end.py
	python3 $(TRUSS_POS_DIR)/fill_front_end.py $< $@ > $(@D)/front_end_fill.log
	cat $(@D)/front_end_fill.log

.PHONY: truss_pos_120_metal-layout truss_pos_120_metal-gds
truss_pos_120_metal-layout: $(METAL_RESULTS)/6_final.def

truss_pos_120_metal-gds: truss_pos_120_metal-layout
	$(MAKE) $(METAL_FINAL)/truss_pos.gds

# The grade's routed top, which make rebuilds from the grade's sources when it is missing
$(METAL_START)/6_final.odb:
	$(MAKE) truss_pos_120-gds

# Picture of the change: the cells around it, with the new nets highlighted
.PHONY: truss_pos_120_metal-picture
truss_pos_120_metal-picture: $(METAL_RESULTS)/6_final.def
	cd $(METAL_BUILD) && QT_QPA_PLATFORM=offscreen METAL_DEF=$< METAL_NETS='metal_*' \
	    METAL_IMAGE=$(METAL_BUILD)/metal_change.png METAL_TILE_LEF=$(SCORE_TILE_120_VIEW_DIR)/score_tile.lef \
	    PLATFORM_DIR=$(PLATFORM_DIR) openroad -gui -exit $(METAL_LAYOUT_DIR)/picture.tcl > $(METAL_BUILD)/picture.log 2>&1 \
	    || { tail -5 $(METAL_BUILD)/picture.log; exit 1; }
