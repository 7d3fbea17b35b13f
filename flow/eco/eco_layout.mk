# ECO layouts: a script of stages on each level's frozen routed database, tile first.
# The Makefile includes this file after the levels' own make files and eco/eco.mk.

ECO_LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Engine settings, the same at every level
# The kit's Liberty gives every pin a fanout limit of 8, clock nets too. A new sink that
# lies over ECO_TREE_REACH um from every tree buffer with room gets a new buffer beside it.
ECO_FANOUT_LIMIT ?= 8
ECO_TREE_REACH ?= 60
ECO_SETUP_MARGIN ?= 0.1
ECO_HOLD_MARGIN ?= 0.1
ECO_DIODE_CELL ?= sg13g2_antennanp
ECO_PORT_BUFFER ?= sg13g2_buf_1
ECO_FILL_CELLS ?= sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
ECO_SCAN_TWINS ?= sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
	sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
ECO_TIE_HIGH ?= sg13g2_tiehi:L_HI
ECO_TIE_LOW ?= sg13g2_tielo:L_LO
ECO_ENGINE := $(ECO_LAYOUT_DIR)/eco_lib.tcl
ECO_KIT_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# A stage is redone when the content of its inputs or its settings changes: the stamp
# holds their checksums and is rewritten only when one of them differs.
# $(call eco_stamp,FILES,SETTINGS)
eco_stamp = @mkdir -p $(@D) && { sha256sum $(1) && echo '$(strip $(2))'; } > $@.new && \
	{ cmp -s $@.new $@ || mv $@.new $@; } && rm -f $@.new

# $(call eco_stage,SCRIPT,LOG,SETTINGS) runs a stage script of the engine in the router
eco_stage = @echo "$(1) -> $@ (log $(2))"; env $(3) $(call pnr_script,$(ECO_LAYOUT_DIR)/$(1)) > $(2) 2>&1 \
	|| { tail -30 $(2); echo "ECO stage $(1) failed, log $(2)"; exit 1; }; grep "^ECO:" $(2)

# Tile

TILE_ECO := $(BUILD_DIR)/score_tile_eco/layout
TILE_ECO_STAGES := $(TILE_ECO)/stages
TILE_ECO_STAMPS := $(TILE_ECO)/stamps
TILE_ECO_WORK := $(TILE_ECO)/orfs
TILE_ECO_RESULTS := $(TILE_ECO_WORK)/results/$(PLATFORM)/score_tile/base
TILE_ECO_START := $(score_tile_RESULTS)
TILE_ECO_NETLIST ?= $(or $(score_tile_eco_NETLIST),$(BUILD_DIR)/score_tile_eco/synth/score_tile.v)
TILE_ECO_CHANGED := $(wildcard $(BUILD_DIR)/eco/changed_registers_score_tile.txt)
TILE_ECO_SDC := $(score_tile_SDC) $(ECO_LAYOUT_DIR)/score_tile_eco.sdc
SCORE_TILE_ECO_VIEW_DIR ?= $(BUILD_DIR)/score_tile_eco/views

TILE_ECO_SLOW_LIBS := $(ECO_KIT_LIBS) $(SCORE_TILE_LIBERTY)/$(SRAM)_slow_1p08V_125C.lib
TILE_ECO_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SCORE_TILE_LIBERTY)/$(SRAM)_fast_1p32V_m55C.lib

TILE_ECO_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) ECO_SLOW_LIBS="$(TILE_ECO_SLOW_LIBS)" \
	ECO_FAST_LIBS="$(TILE_ECO_FAST_LIBS)" ECO_SDC="$(TILE_ECO_SDC)" \
	ECO_ROUTING_LAYERS=$(SCORE_TILE_DIR)/routing_layers.tcl \
	ECO_FANOUT_LIMIT=$(ECO_FANOUT_LIMIT) ECO_TREE_REACH=$(ECO_TREE_REACH) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_DIODE_CELL=$(ECO_DIODE_CELL) ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	ECO_PIN_SCRIPT=$(SCORE_TILE_DIR)/pin_placement.tcl ECO_PIN_EDGE=right ECO_PIN_PITCH=0.84 \
	ECO_SCAN_ENABLE=scan_en ECO_CHAINS="{scan_in scan_out}"

# The frozen layout, which make rebuilds from the frozen sources when it is missing
$(TILE_ECO_START)/6_final.v $(TILE_ECO_START)/6_final.odb $(TILE_ECO_START)/6_final.def &:
	$(MAKE) score_tile-gds

# Patch: new ports, new and changed registers and their cones
$(TILE_ECO_STAMPS)/patch.sha256: $(TILE_ECO_START)/6_final.v $(TILE_ECO_NETLIST) FORCE
	$(call eco_stamp,$(TILE_ECO_START)/6_final.v $(TILE_ECO_NETLIST) $(TILE_ECO_CHANGED) \
	    $(ECO_LAYOUT_DIR)/cone_patch.py,$(ECO_SCAN_TWINS) $(ECO_TIE_HIGH) $(ECO_TIE_LOW))

$(TILE_ECO)/patch.tcl: $(TILE_ECO_STAMPS)/patch.sha256
	python3 $(ECO_LAYOUT_DIR)/cone_patch.py --start $(TILE_ECO_START)/6_final.v --new $(TILE_ECO_NETLIST) \
	    --top score_tile $(addprefix --liberty ,$(ECO_KIT_LIBS)) \
	    $(addprefix --lef ,$(ECO_KIT_LEFS) $(score_tile_MACRO_LEFS)) \
	    $(addprefix --scan-twin ,$(ECO_SCAN_TWINS)) --tie-high $(ECO_TIE_HIGH) --tie-low $(ECO_TIE_LOW) \
	    --skip-port scan_out \
	    $(addprefix --changed ,$(TILE_ECO_CHANGED)) --patch $@ --report $(TILE_ECO)/patch.txt

# The patch finder on the frozen tile itself: its synthesized netlist must give no change
# against its final netlist, and a copy with one gate swapped must give some.
TILE_ECO_PATCH_CHECK = python3 $(ECO_LAYOUT_DIR)/cone_patch.py --start $(TILE_ECO_START)/6_final.v \
	--top score_tile $(addprefix --liberty ,$(ECO_KIT_LIBS)) $(addprefix --lef ,$(ECO_KIT_LEFS) $(score_tile_MACRO_LEFS)) \
	$(addprefix --scan-twin ,$(ECO_SCAN_TWINS)) --tie-high $(ECO_TIE_HIGH) --tie-low $(ECO_TIE_LOW) --skip-port scan_out

.PHONY: score_tile_eco-patch-check
score_tile_eco-patch-check: $(TILE_ECO_START)/6_final.v
	mkdir -p $(TILE_ECO)/patch_check
	$(TILE_ECO_PATCH_CHECK) --new $(score_tile_NETLIST) --patch $(TILE_ECO)/patch_check/same.tcl \
	    --report $(TILE_ECO)/patch_check/same.txt
	grep -q "^registers: 0 new, 0 changed, 0 removed" $(TILE_ECO)/patch_check/same.txt
	sed '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' $(score_tile_NETLIST) > $(TILE_ECO)/patch_check/swapped.v
	! cmp -s $(score_tile_NETLIST) $(TILE_ECO)/patch_check/swapped.v
	$(TILE_ECO_PATCH_CHECK) --new $(TILE_ECO)/patch_check/swapped.v --patch $(TILE_ECO)/patch_check/swapped.tcl \
	    --report $(TILE_ECO)/patch_check/swapped.txt
	! grep -q "^registers: 0 new, 0 changed, 0 removed" $(TILE_ECO)/patch_check/swapped.txt
	@echo "the patch finder sees no change on the frozen tile and one after a swapped gate"

# Netlist: the patch on the frozen database, and the gates it leaves unloaded
$(TILE_ECO_STAMPS)/netlist.sha256: $(TILE_ECO)/patch.tcl $(TILE_ECO_START)/6_final.odb FORCE
	$(call eco_stamp,$(TILE_ECO)/patch.tcl $(TILE_ECO_START)/6_final.odb $(ECO_ENGINE) \
	    $(ECO_LAYOUT_DIR)/eco_netlist.tcl,$(TILE_ECO_SETTINGS))

$(TILE_ECO_STAGES)/1_netlist.odb: $(TILE_ECO_STAMPS)/netlist.sha256 $(SCORE_TILE_SRAM_LIBS)
	mkdir -p $(@D)
	$(call eco_stage,eco_netlist.tcl,$(TILE_ECO)/1_netlist.log,$(TILE_ECO_SETTINGS) \
	    ECO_IN=$(TILE_ECO_START)/6_final.odb ECO_PATCH=$(TILE_ECO)/patch.tcl \
	    ECO_REMOVED=$(TILE_ECO)/removed_cells.txt ECO_OUT=$@)

# Placement, scan chains and clock leaves
$(TILE_ECO_STAMPS)/place.sha256: $(TILE_ECO_STAGES)/1_netlist.odb FORCE
	$(call eco_stamp,$< $(ECO_ENGINE) $(ECO_LAYOUT_DIR)/eco_place.tcl,$(TILE_ECO_SETTINGS))

$(TILE_ECO_STAGES)/2_place.odb: $(TILE_ECO_STAMPS)/place.sha256
	$(call eco_stage,eco_place.tcl,$(TILE_ECO)/2_place.log,$(TILE_ECO_SETTINGS) \
	    ECO_IN=$(TILE_ECO_STAGES)/1_netlist.odb ECO_FILLERS=$(TILE_ECO)/start_fillers.tsv \
	    ECO_CHAIN_LENGTHS=$(TILE_ECO)/scan_chains.txt ECO_CLOCK_CELLS=$(TILE_ECO)/clock_cells.txt ECO_OUT=$@)

# Repair of the new logic, and the start fillers back
$(TILE_ECO_STAMPS)/repair.sha256: $(TILE_ECO_STAGES)/2_place.odb FORCE
	$(call eco_stamp,$< $(TILE_ECO)/start_fillers.tsv $(ECO_ENGINE) $(ECO_LAYOUT_DIR)/eco_repair.tcl \
	    $(TILE_ECO_SDC),$(TILE_ECO_SETTINGS))

$(TILE_ECO_STAGES)/3_repair.odb: $(TILE_ECO_STAMPS)/repair.sha256
	$(call eco_stage,eco_repair.tcl,$(TILE_ECO)/3_repair.log,$(TILE_ECO_SETTINGS) \
	    ECO_IN=$(TILE_ECO_STAGES)/2_place.odb ECO_FILLERS=$(TILE_ECO)/start_fillers.tsv \
	    ECO_REMOVED_FILLERS=$(TILE_ECO)/removed_fillers.txt ECO_OUT=$@)

# Routing and antennas
$(TILE_ECO_STAMPS)/route.sha256: $(TILE_ECO_STAGES)/3_repair.odb FORCE
	$(call eco_stamp,$< $(ECO_ENGINE) $(ECO_LAYOUT_DIR)/eco_route.tcl $(TILE_ECO_SDC),$(TILE_ECO_SETTINGS))

$(TILE_ECO_STAGES)/4_route.odb: $(TILE_ECO_STAMPS)/route.sha256
	$(call eco_stage,eco_route.tcl,$(TILE_ECO)/4_route.log,$(TILE_ECO_SETTINGS) \
	    ECO_IN=$(TILE_ECO_STAGES)/3_repair.odb ECO_ROUTE_FILLERS=$(TILE_ECO)/route_fillers.tsv \
	    ECO_REMOVED_FILLERS=$(TILE_ECO)/route_removed_fillers.txt ECO_DRC_REPORT=$(TILE_ECO)/4_route_drc.rpt \
	    ECO_OUT=$@ ECO_OUT_SDC=$(TILE_ECO_STAGES)/4_route.sdc)

# Final steps of the frozen flow: the final database, DEF, netlist and SPEF, then the GDS
TILE_ECO_FLOW = $(score_tile_FLOW) WORK_HOME=$(TILE_ECO_WORK)
TILE_ECO_LIBERTY := $(patsubst $(SCORE_TILE_LIBERTY)/%,$(TILE_ECO_WORK)/liberty/%,$(SCORE_TILE_SRAM_LIBS))

$(TILE_ECO_WORK)/liberty/%.lib: $(SCORE_TILE_LIBERTY)/%.lib
	mkdir -p $(@D)
	cp $< $@

$(TILE_ECO_STAMPS)/final.sha256: $(TILE_ECO_STAGES)/4_route.odb FORCE
	$(call eco_stamp,$< $(TILE_ECO_STAGES)/4_route.sdc $(score_tile_CONFIG),)

$(TILE_ECO_RESULTS)/6_final.def $(TILE_ECO_RESULTS)/6_final.gds &: $(TILE_ECO_STAMPS)/final.sha256 $(TILE_ECO_LIBERTY)
	rm -rf $(TILE_ECO_RESULTS) && mkdir -p $(TILE_ECO_RESULTS)
	cp $(TILE_ECO_STAGES)/4_route.odb $(TILE_ECO_RESULTS)/6_1_fill.odb
	cp $(TILE_ECO_STAGES)/4_route.sdc $(TILE_ECO_RESULTS)/6_1_fill.sdc
	cp $(TILE_ECO_STAGES)/4_route.sdc $(TILE_ECO_RESULTS)/6_final.sdc
	$(TILE_ECO_FLOW) do-6_report > $(TILE_ECO)/6_report.log 2>&1 || { tail -30 $(TILE_ECO)/6_report.log; exit 1; }
	$(TILE_ECO_FLOW) do-gds > $(TILE_ECO)/6_gds.log 2>&1 || { tail -30 $(TILE_ECO)/6_gds.log; exit 1; }

# Parasitics of each corner, for hand-off. The kit gives one set of extraction rules, so the
# three files hold the same values under the corners' names.
TILE_ECO_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TILE_ECO_SPEF := $(foreach corner,$(TILE_ECO_CORNERS),$(TILE_ECO_RESULTS)/6_final_$(corner).spef)

$(TILE_ECO_SPEF) &: $(TILE_ECO_RESULTS)/6_final.def
	for corner in $(TILE_ECO_CORNERS); do \
	    env ECO_IN=$(TILE_ECO_RESULTS)/6_final.odb ECO_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules \
	        ECO_SPEF=$(TILE_ECO_RESULTS)/6_final_$$corner.spef \
	        $(call pnr_script,$(ECO_LAYOUT_DIR)/eco_spef.tcl) > $(TILE_ECO)/spef_$$corner.log 2>&1 \
	        || { tail -20 $(TILE_ECO)/spef_$$corner.log; exit 1; }; \
	done

# Abstract views for the top, one corner a session, from constraints without driving cells
TILE_ECO_VIEWS := $(TILE_ECO_WORK)/results/$(PLATFORM)/score_tile/views
TILE_ECO_VIEW_FILES := $(SCORE_TILE_ECO_VIEW_DIR)/score_tile.lef \
	$(foreach corner,fast typ slow,$(SCORE_TILE_ECO_VIEW_DIR)/score_tile_$(corner).lib)

$(TILE_ECO_VIEW_FILES) &: $(TILE_ECO_RESULTS)/6_final.def
	rm -rf $(TILE_ECO_VIEWS) && mkdir -p $(TILE_ECO_VIEWS) $(SCORE_TILE_ECO_VIEW_DIR)
	cp $(TILE_ECO_RESULTS)/6_final.odb $(TILE_ECO_RESULTS)/6_final.spef $(TILE_ECO_VIEWS)/
	grep -v "^set_driving_cell" $(TILE_ECO_RESULTS)/6_final.sdc > $(TILE_ECO_VIEWS)/6_final.sdc
	for corner in fast typ slow; do \
	    $(TILE_ECO_FLOW) do-generate_abstract FLOW_VARIANT=views ABSTRACT_SOURCE=6_final CORNERS=$$corner \
	        > $(TILE_ECO)/views_$$corner.log 2>&1 || { tail -20 $(TILE_ECO)/views_$$corner.log; exit 1; }; \
	    cp $(TILE_ECO_VIEWS)/score_tile_$$corner.lib $(SCORE_TILE_ECO_VIEW_DIR)/; \
	done
	cp $(TILE_ECO_VIEWS)/score_tile.lef $(SCORE_TILE_ECO_VIEW_DIR)/

# Cells and pins that the frozen check is to pass over, for the sign-off configuration
$(TILE_ECO)/frozen_except.toml: $(TILE_ECO_RESULTS)/6_final.def $(ECO_LAYOUT_DIR)/frozen_except.py \
	    $(TILE_ECO)/removed_cells.txt $(TILE_ECO)/patch.tcl $(TILE_ECO)/clock_cells.txt
	python3 $(ECO_LAYOUT_DIR)/frozen_except.py --removed $(TILE_ECO)/removed_cells.txt \
	    --patch $(TILE_ECO)/patch.tcl --clock-cells $(TILE_ECO)/clock_cells.txt --out $@

.PHONY: score_tile_eco-layout score_tile_eco-views score_tile_eco-scan score_tile_eco-scan-fails signoff-tile-eco \
	signoff-tile-eco-idle
score_tile_eco-layout: $(TILE_ECO_RESULTS)/6_final.gds $(TILE_ECO_SPEF) $(TILE_ECO)/frozen_except.toml

score_tile_eco-views: $(TILE_ECO_VIEW_FILES)

# Scan shift through the changed tile's chain, whose length must be the one that the scan
# stage recorded: $(call tile_eco_scan,FOLDER,CHAIN_LENGTHS)
tile_eco_scan = mkdir -p $(1) && \
	{ $(call SCAN_TILE,$(1),$(TILE_ECO_RESULTS)/6_final.v); } > $(1)/shift.txt 2>&1; status=$$?; \
	cat $(1)/shift.txt; test $$status -eq 0 || exit 1; \
	traced=$$(sed -n 's/^scan_shift_sim: chain scan_in -> scan_out: \([0-9]*\) flops$$/\1/p' $(1)/shift.txt); \
	recorded=$$(awk '$$1 == "scan_in:scan_out" { print $$2 }' $(2)); \
	echo "chain scan_in:scan_out: $$traced flops traced, $$recorded recorded by the scan stage"; \
	test -n "$$traced" && test "$$traced" = "$$recorded" || { echo "chain length differs from the record"; exit 1; }

score_tile_eco-scan: $(TILE_ECO_RESULTS)/6_final.def
	@$(call tile_eco_scan,$(TILE_ECO)/scan,$(TILE_ECO)/scan_chains.txt)

# Damage: the record counts one flop more than the chain has.
score_tile_eco-scan-fails: $(TILE_ECO_RESULTS)/6_final.def
	mkdir -p $(TILE_ECO)/scan_bad
	awk '{ print $$1, $$2 + 1 }' $(TILE_ECO)/scan_chains.txt > $(TILE_ECO)/scan_bad/scan_chains.txt
	@$(call must_fail,$(call tile_eco_scan,$(TILE_ECO)/scan_bad,$(TILE_ECO)/scan_bad/scan_chains.txt),chain length differs)

# Sign-off of the changed tile, and its idle power run for the idle power ratio
# The committed except list must be the one that this layout gives.
.PHONY: score_tile_eco-except
score_tile_eco-except: $(TILE_ECO)/frozen_except.toml
	{ sed -n '1,2p' $(PROJECT_ROOT)/signoff/score_tile_eco.frozen.toml; tail -n +2 $<; } > $(TILE_ECO)/frozen_except.committed
	cmp -s $(TILE_ECO)/frozen_except.committed $(PROJECT_ROOT)/signoff/score_tile_eco.frozen.toml || \
	    { echo "signoff/score_tile_eco.frozen.toml differs from this layout's list: $(TILE_ECO)/frozen_except.committed"; exit 1; }

signoff-tile-eco: score_tile_eco-layout score_tile_eco-except eco-src eco-mend-src
	$(SIGNOFF) run signoff/score_tile_eco.toml

signoff-tile-eco-idle: score_tile_eco-layout eco-src eco-mend-src
	$(SIGNOFF) run signoff/score_tile_eco.toml --only power -D power_run=idle --out $(BUILD_DIR)/signoff/score_tile_eco.idle

# The top's ECO layout
-include $(ECO_LAYOUT_DIR)/top_eco.mk
