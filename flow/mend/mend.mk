# Receiver mend on the spare cells of the 120 MHz grade's routed top and of the low-power
# revision's: the delta on each base, rerouted on Metal2 to Metal4 with every other wire
# held, then the base's own last steps and chip GDS scripts. The metal revision takes the
# same delta after its own (flow/truss_pos_120_metal). The tiles are the bases'.

MEND_LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MEND_DELTA := $(PROJECT_ROOT)/eco/receiver_delta.json
MEND_ANCHOR := u_event_receiver.*
MEND_NEW_NETS := mend_* metal_hold_*
# Some of rst_ev_n's tree nets that lose a frame flop run on Metal5, so those nets are routed
# anew up to Metal5 and the mend changes Via4 and Metal5 as well.
MEND_REROUTE_TOP_LAYER := Metal5
# The router may move a few other nets up to Metal5 to make way for them.
MEND_LET_MOVE := 1

# Reference synthesis of the mended tops, with each base's settings
truss_pos_120_mend_TOP := truss_pos
truss_pos_120_mend_RTL = $(ECO_MEND_TOP_RTL)
truss_pos_120_mend_INCLUDE_DIR := $(eco_MEND_RTL)
truss_pos_120_mend_BUILD := $(BUILD_DIR)/truss_pos_120_mend
truss_pos_120_mend_SDC = $(truss_pos_120_SDC)
truss_pos_120_mend_MACRO_LIBS = $(truss_pos_120_MACRO_LIBS)
truss_pos_120_mend_MACRO_LEFS = $(truss_pos_120_MACRO_LEFS)
truss_pos_120_mend_DONT_USE = $(truss_pos_120_DONT_USE)
truss_pos_120_mend_KEEP_MODULES = $(truss_pos_120_KEEP_MODULES)
truss_pos_120_mend_SCAN_OUTPUTS = $(truss_pos_120_SCAN_OUTPUTS)
truss_pos_120_mend_EQUIV_CONSTANTS = $(truss_pos_120_EQUIV_CONSTANTS)
truss_pos_120_mend_EQUIV_CLOCKS = $(truss_pos_120_EQUIV_CLOCKS)
truss_pos_120_mend_EQUIV_MULTICLOCK = $(truss_pos_120_EQUIV_MULTICLOCK)

$(eval $(call tool_rules,truss_pos_120_mend))

$(truss_pos_120_mend_SYNTH_STAMP): $(eco_MEND_DONE) $(truss_pos_120_SDC)

LP_MEND_TILE_RTL = $(lp_MEND_RTL)/score_tile.sv $(lp_MEND_RTL)/truss_sram.sv $(lp_MEND_RTL)/truss_clock_gate_row.sv \
	$(wildcard $(lp_MEND_RTL)/tile_*.sv)
truss_pos_120_lp_mend_TOP := truss_pos
truss_pos_120_lp_mend_RTL = $(lp_MEND_RTL)/truss_pkg.sv \
	$(filter-out $(lp_MEND_RTL)/truss_pkg.sv $(LP_MEND_TILE_RTL),$(sort $(wildcard $(lp_MEND_RTL)/*.sv)))
truss_pos_120_lp_mend_INCLUDE_DIR := $(lp_MEND_RTL)
truss_pos_120_lp_mend_BUILD := $(BUILD_DIR)/truss_pos_120_lp_mend
truss_pos_120_lp_mend_SDC = $(truss_pos_120_lp_SDC)
truss_pos_120_lp_mend_SYNTH_SDC = $(truss_pos_120_lp_SYNTH_SDC)
truss_pos_120_lp_mend_MACRO_LIBS = $(truss_pos_120_lp_MACRO_LIBS)
truss_pos_120_lp_mend_MACRO_LEFS = $(truss_pos_120_lp_MACRO_LEFS)
truss_pos_120_lp_mend_DONT_USE = $(truss_pos_120_lp_DONT_USE)
truss_pos_120_lp_mend_CLOCK_GATING = $(truss_pos_120_lp_CLOCK_GATING)
truss_pos_120_lp_mend_KEEP_MODULES = $(truss_pos_120_lp_KEEP_MODULES)
truss_pos_120_lp_mend_SCAN_OUTPUTS = $(truss_pos_120_lp_SCAN_OUTPUTS)
truss_pos_120_lp_mend_EQUIV_CONSTANTS = $(truss_pos_120_lp_EQUIV_CONSTANTS)
truss_pos_120_lp_mend_EQUIV_CLOCKS = $(truss_pos_120_lp_EQUIV_CLOCKS)
truss_pos_120_lp_mend_EQUIV_MULTICLOCK = $(truss_pos_120_lp_EQUIV_MULTICLOCK)

$(eval $(call tool_rules,truss_pos_120_lp_mend))

$(truss_pos_120_lp_mend_SYNTH_STAMP): $(lp_MEND_DONE) $(truss_pos_120_lp_SDC)

# The flow's stages would lay these netlists out anew, so they stop.
$(truss_pos_120_mend_LAYOUT_STAMP) $(truss_pos_120_lp_mend_LAYOUT_STAMP): mend-no-flow
.PHONY: mend-no-flow
mend-no-flow:
	@echo "the mended tops are laid out from their bases' routed databases, not by the flow"; exit 1

# Delta equivalence
# The delta on each base's synthesized netlist must equal the mended RTL. The companion ties
# the frame synchronizer's input high, so that the soft reset never reaches the frame logic,
# and must end with a difference.
MEND_DELTA_BUILD = $(BUILD_DIR)/mend_delta
MEND_BAD_DELTA = $(MEND_DELTA_BUILD)/tied_input.json

$(MEND_BAD_DELTA): $(MEND_DELTA)
	mkdir -p $(@D)
	sed 's/"D": "netof:[^"]*u_ev_reset_sync.u_bypass\/X"/"D": "tie:1"/' $< > $@
	! cmp -s $< $@

# $(call mend_delta_netlist,BASE NETLIST,DELTAS,FOLDER[,APPLIER]) applies the deltas in turn,
# with the grade's cell and tile libraries unless APPLIER names others.
APPLY_DELTA_LP = $(PYTHON) $(METAL_DIR)/apply_delta.py --top truss_pos --liberty $(TOOLS_SC_SLOW_LIB) \
	$(addprefix --liberty ,$(truss_pos_120_lp_MACRO_LIBS))
mend_delta_netlist = rm -rf $(3) && mkdir -p $(3) && cp -r $(dir $(1))stages $(3)/stages && \
	$(if $(wildcard $(dir $(1))hints),cp -r $(dir $(1))hints $(3)/hints &&) \
	cp $(1) $(3)/base.v && $(foreach delta,$(2),$(or $(4),$(APPLY_DELTA)) --netlist $(3)/base.v --delta $(delta) \
	    -o $(3)/truss_pos.v && cp $(3)/truss_pos.v $(3)/base.v &&) rm $(3)/base.v

# Each configuration's own checks prove the delta on its own netlist, whose synthesis reads
# its own tile's views.
.PHONY: mend-delta-equiv mend-delta-equiv-grade mend-delta-equiv-lp mend-delta-equiv-fails
mend-delta-equiv: mend-delta-equiv-grade mend-delta-equiv-lp

mend-delta-equiv-grade: truss_pos_120-synth eco-mend-src
	$(call mend_delta_netlist,$(truss_pos_120_NETLIST),$(MEND_DELTA),$(MEND_DELTA_BUILD)/grade)
	$(call equiv_netlist,truss_pos_120_mend,$(MEND_DELTA_BUILD)/grade/truss_pos.v,$(MEND_DELTA_BUILD)/grade_equiv)

mend-delta-equiv-lp: truss_pos_120_lp-synth lp-mend-src
	$(call mend_delta_netlist,$(truss_pos_120_lp_NETLIST),$(MEND_DELTA),$(MEND_DELTA_BUILD)/lp,$(APPLY_DELTA_LP))
	$(call equiv_netlist,truss_pos_120_lp_mend,$(MEND_DELTA_BUILD)/lp/truss_pos.v,$(MEND_DELTA_BUILD)/lp_equiv)

# A delta that names the wrong reset tree for the frame flops' present reset must be refused
# before any netlist is written.
MEND_WRONG_TREE = $(MEND_DELTA_BUILD)/wrong_tree.json

$(MEND_WRONG_TREE): $(MEND_DELTA)
	mkdir -p $(@D)
	sed '0,/"was": "tree:[^"]*"/s//"was": "tree:\\\\u_clock_reset.u_ev_chip_reset_sync.u_bypass\/X"/' $< > $@
	! cmp -s $< $@

mend-delta-equiv-fails: truss_pos_120-synth eco-mend-src $(MEND_BAD_DELTA) $(MEND_WRONG_TREE)
	$(call mend_delta_netlist,$(truss_pos_120_NETLIST),$(MEND_BAD_DELTA),$(MEND_DELTA_BUILD)/grade_bad)
	$(call equiv_netlist_differs,truss_pos_120_mend,$(MEND_DELTA_BUILD)/grade_bad/truss_pos.v,$(MEND_DELTA_BUILD)/grade_bad_equiv)
	@$(call must_fail,$(APPLY_DELTA) --netlist $(truss_pos_120_NETLIST) --delta $(MEND_WRONG_TREE) \
	    -o $(MEND_DELTA_BUILD)/wrong_tree.v,not from)

# Layout: $(call mend_layout_rules,NAME,BASE,BASE RESULTS,TILE VIEWS,SDC,FLOW)
# NAME's results and chip GDS follow the flow's layout, so that sign-off and the other checks
# read them as a laid-out level's.
define mend_layout_rules
$(1)_MEND_BUILD := $(BUILD_DIR)/$(1)
$(1)_MEND_STAGES := $(BUILD_DIR)/$(1)/layout
$(1)_MEND_STAMPS := $(BUILD_DIR)/$(1)/stamps
$(1)_MEND_WORK := $(BUILD_DIR)/$(1)/orfs
$(1)_MEND_RESULTS := $(BUILD_DIR)/$(1)/orfs/results/$(PLATFORM)/truss_pos/base
$(1)_MEND_FINAL := $(BUILD_DIR)/$(1)/final
$(1)_MEND_SETTINGS = TCLLIBPATH=/usr/share/tcltk/tcllib2.0 METAL_ROUTER_EDITS=$$(METAL_ROUTER_EDITS) \
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_SDC="$(5)" TRUSS_POS_LAYOUT=1 \
	ECO_SLOW_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(4)/score_tile_slow.lib" \
	ECO_FAST_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(4)/score_tile_fast.lib" \
	ECO_ROUTING_LAYERS=$(TRUSS_POS_DIR)/routing_layers.tcl METAL_REACH_UM=$$(METAL_REACH_UM) \
	METAL_HOLD_MARGIN=$$(METAL_HOLD_MARGIN) METAL_BOTTOM_LAYER=$$(METAL_BOTTOM_LAYER) \
	METAL_TOP_LAYER=$$(METAL_TOP_LAYER) METAL_ANCHOR='$(MEND_ANCHOR)' METAL_NEW_NETS='$(MEND_NEW_NETS)' \
	METAL_REROUTE_TOP_LAYER=$(MEND_REROUTE_TOP_LAYER) METAL_LET_MOVE=$(MEND_LET_MOVE)

# Delta on spares
$$($(1)_MEND_STAMPS)/delta.sha256: $(3)/6_final.odb FORCE
	$$(call eco_stamp,$(3)/6_final.odb $(MEND_DELTA) $$(METAL_LAYOUT_DIR)/metal_delta.tcl $$(ECO_ENGINE) \
	    $(4)/score_tile_slow.lib,$$($(1)_MEND_SETTINGS))

$$($(1)_MEND_STAGES)/1_delta.odb: $$($(1)_MEND_STAMPS)/delta.sha256
	mkdir -p $$(@D)
	$$(call metal_stage,metal_delta.tcl,$$($(1)_MEND_BUILD)/1_delta.log,$$($(1)_MEND_SETTINGS) \
	    ECO_IN=$(3)/6_final.odb METAL_DELTA=$(MEND_DELTA) METAL_REPORT=$$($(1)_MEND_BUILD)/delta.txt ECO_OUT=$$@)

# Routing of the touched nets
$$($(1)_MEND_STAMPS)/route.sha256: $$($(1)_MEND_STAGES)/1_delta.odb FORCE
	$$(call eco_stamp,$$< $$(METAL_LAYOUT_DIR)/metal_route.tcl $$(ECO_ENGINE) $$(METAL_ROUTER_EDITS),$$($(1)_MEND_SETTINGS))

$$($(1)_MEND_STAGES)/2_route.odb: $$($(1)_MEND_STAMPS)/route.sha256
	$$(call metal_stage,metal_route.tcl,$$($(1)_MEND_BUILD)/2_route.log,$$($(1)_MEND_SETTINGS) \
	    ECO_IN=$$($(1)_MEND_STAGES)/1_delta.odb ECO_DRC_REPORT=$$($(1)_MEND_BUILD)/2_route_drc.rpt \
	    ECO_OUT=$$@ ECO_OUT_SDC=$$($(1)_MEND_STAGES)/2_route.sdc)

# The base's final steps: the final database, DEF, netlist and SPEF, then the flow's GDS
# with the base's tiles merged in
$$($(1)_MEND_STAMPS)/final.sha256: $$($(1)_MEND_STAGES)/2_route.odb FORCE
	$$(call eco_stamp,$$< $$($(1)_MEND_STAGES)/2_route.sdc $(5) $$($(2)_CONFIG) $(4)/score_tile.lef,)

$$($(1)_MEND_RESULTS)/6_final.def $$($(1)_MEND_RESULTS)/6_final.gds &: $$($(1)_MEND_STAMPS)/final.sha256
	rm -rf $$($(1)_MEND_RESULTS) && mkdir -p $$($(1)_MEND_RESULTS)
	cp $$($(1)_MEND_STAGES)/2_route.odb $$($(1)_MEND_RESULTS)/6_1_fill.odb
	cp $$($(1)_MEND_STAGES)/2_route.sdc $$($(1)_MEND_RESULTS)/6_1_fill.sdc
	cp $$($(1)_MEND_STAGES)/2_route.sdc $$($(1)_MEND_RESULTS)/6_final.sdc
	$(6) WORK_HOME=$$($(1)_MEND_WORK) do-6_report > $$($(1)_MEND_BUILD)/6_report.log 2>&1 \
	    || { tail -30 $$($(1)_MEND_BUILD)/6_report.log; exit 1; }
	$(6) WORK_HOME=$$($(1)_MEND_WORK) do-gds > $$($(1)_MEND_BUILD)/6_gds.log 2>&1 \
	    || { tail -30 $$($(1)_MEND_BUILD)/6_gds.log; exit 1; }

# Chip GDS: seal ring and fill by the base's scripts
$$($(1)_MEND_FINAL)/truss_pos_sealed.gds: $$($(1)_MEND_RESULTS)/6_final.gds
	mkdir -p $$(@D)
	$$(kit_klayout) $$(KIT_SCRIPTS)/sealring.py -rd width=$$(TRUSS_POS_DIE) -rd height=$$(TRUSS_POS_DIE) \
	    -rd input=$$< -rd output=$$@ > $$(@D)/sealring.log 2>&1 || (tail -20 $$(@D)/sealring.log; exit 1)

$$($(1)_MEND_FINAL)/truss_pos_core_fill.gds: $$($(1)_MEND_FINAL)/truss_pos_sealed.gds $$(TRUSS_POS_DIR)/fill_metal.py
	python3 $$(TRUSS_POS_DIR)/fill_metal.py --area $$(TRUSS_POS_CORE) --threads $$(NUM_CORES) $$< $$@ \
	    > $$(@D)/core_fill.log 2>&1 || (tail -20 $$(@D)/core_fill.log; exit 1)
	cat $$(@D)/core_fill.log

$$($(1)_MEND_FINAL)/truss_pos_metal_fill.gds: $$($(1)_MEND_FINAL)/truss_pos_core_fill.gds
	$$(kit_klayout) $$(KIT_SCRIPTS)/filler.py -rd output_file=$$@ -rd no_activ $$< \
	    > $$(@D)/metal_fill.log 2>&1 || (tail -20 $$(@D)/metal_fill.log; exit 1)

$$($(1)_MEND_FINAL)/truss_pos.gds: $$($(1)_MEND_FINAL)/truss_pos_metal_fill.gds $$(TRUSS_POS_DIR)/fill_front_end.py
	python3 $$(TRUSS_POS_DIR)/fill_front_end.py $$< $$@ > $$(@D)/front_end_fill.log
	cat $$(@D)/front_end_fill.log

.PHONY: $(1)-layout $(1)-gds $(1)-picture
$(1)-layout: $$($(1)_MEND_RESULTS)/6_final.def

$(1)-gds: $(1)-layout
	$$(MAKE) $$($(1)_MEND_FINAL)/truss_pos.gds

# Picture of the change: the cells around it, with the new nets highlighted
$(1)-picture: $$($(1)_MEND_RESULTS)/6_final.def
	cd $$($(1)_MEND_BUILD) && QT_QPA_PLATFORM=offscreen METAL_DEF=$$< METAL_NETS='mend_*' \
	    METAL_IMAGE=$$($(1)_MEND_BUILD)/mend_change.png METAL_TILE_LEF=$(4)/score_tile.lef \
	    PLATFORM_DIR=$(PLATFORM_DIR) openroad -gui -exit $$(METAL_LAYOUT_DIR)/picture.tcl \
	    > $$($(1)_MEND_BUILD)/picture.log 2>&1 || { tail -5 $$($(1)_MEND_BUILD)/picture.log; exit 1; }
endef

$(eval $(call mend_layout_rules,truss_pos_120_mend,truss_pos_120,$(truss_pos_120_RESULTS),$(SCORE_TILE_120_VIEW_DIR),$(truss_pos_120_SDC),$(truss_pos_120_FLOW)))
$(eval $(call mend_layout_rules,truss_pos_120_lp_mend,truss_pos_120_lp,$(truss_pos_120_lp_RESULTS),$(SCORE_TILE_120_LP_VIEW_DIR),$(truss_pos_120_lp_SDC),$(truss_pos_120_lp_FLOW)))
