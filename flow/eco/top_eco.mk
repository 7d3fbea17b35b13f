# ECO layout of the chip top, on the frozen routed top and the changed tile's views.
# eco_layout.mk includes this file, after its engine settings and the tile's rules.

TOP_ECO := $(BUILD_DIR)/truss_pos_eco/layout
TOP_ECO_STAGES := $(TOP_ECO)/stages
TOP_ECO_STAMPS := $(TOP_ECO)/stamps
TOP_ECO_WORK := $(TOP_ECO)/orfs
TOP_ECO_RESULTS := $(TOP_ECO_WORK)/results/$(PLATFORM)/truss_pos/base
TOP_ECO_FINAL := $(TOP_ECO)/final
TOP_ECO_START := $(truss_pos_RESULTS)
TOP_ECO_NETLIST ?= $(or $(truss_pos_eco_NETLIST),$(BUILD_DIR)/truss_pos_eco/synth/truss_pos.v)
TOP_ECO_CHANGED := $(wildcard $(BUILD_DIR)/eco/changed_registers_truss_pos.txt)

# The changed tile, from its own ECO layout
TOP_ECO_TILE_VIEWS ?= $(SCORE_TILE_ECO_VIEW_DIR)
TOP_ECO_TILE_GDS ?= $(TILE_ECO_RESULTS)/6_final.gds
TOP_ECO_TILE_NETLIST ?= $(TILE_ECO_RESULTS)/6_final.v
TOP_ECO_TILE_CHAINS ?= $(TILE_ECO)/scan_chains.txt

TOP_ECO_KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
	$(PLATFORM_DIR)/lef/bondpad_70x70.lef
TOP_ECO_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(TOP_ECO_TILE_VIEWS)/score_tile_slow.lib
TOP_ECO_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(TOP_ECO_TILE_VIEWS)/score_tile_fast.lib
TOP_ECO_PIN_HALO := $(word 4,$(shell grep TRUSS_POS_TILE_PIN_HALO $(TRUSS_POS_DIR)/floorplan.mk))
TOP_ECO_TILES := u_tile0 u_tile1 u_tile2 u_tile3
TOP_ECO_PLACE_DENSITY := 0.6

# The constraints are read as the frozen layout flow reads them, with scan_en free.
TOP_ECO_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) ECO_SLOW_LIBS="$(TOP_ECO_SLOW_LIBS)" \
	ECO_FAST_LIBS="$(TOP_ECO_FAST_LIBS)" ECO_SDC="$(truss_pos_SDC)" TRUSS_POS_LAYOUT=1 \
	ECO_ROUTING_LAYERS=$(TRUSS_POS_DIR)/routing_layers.tcl \
	ECO_FANOUT_LIMIT=$(ECO_FANOUT_LIMIT) ECO_TREE_REACH=$(ECO_TREE_REACH) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_DIODE_CELL=$(ECO_DIODE_CELL) ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	ECO_SCAN_ENABLE_PAD=u_pad_scan_en.u_cell ECO_SCAN_TILES="$(TOP_ECO_TILES)" ECO_SCAN_IN_PIN=scan_in \
	ECO_TILE_PIN_HALO=$(TOP_ECO_PIN_HALO) ECO_PLACE_DENSITY=$(TOP_ECO_PLACE_DENSITY)

# The frozen layout, which make rebuilds from the frozen sources when it is missing
$(TOP_ECO_START)/6_final.v $(TOP_ECO_START)/6_final.def $(TOP_ECO_START)/scan_chains.txt &:
	$(MAKE) truss_pos-gds

# Tiles: the frozen top read again with the changed tile's abstract
$(TOP_ECO_STAMPS)/tiles.sha256: $(TOP_ECO_START)/6_final.def $(TOP_ECO_TILE_VIEWS)/score_tile.lef FORCE
	$(call eco_stamp,$(TOP_ECO_START)/6_final.def $(TOP_ECO_TILE_VIEWS)/score_tile.lef \
	    $(ECO_LAYOUT_DIR)/top_tiles.tcl,)

$(TOP_ECO_STAGES)/0_tiles.odb: $(TOP_ECO_STAMPS)/tiles.sha256
	mkdir -p $(@D)
	$(call eco_stage,top_tiles.tcl,$(TOP_ECO)/0_tiles.log,PLATFORM_DIR=$(PLATFORM_DIR) \
	    ECO_TILE_LEF=$(TOP_ECO_TILE_VIEWS)/score_tile.lef ECO_START_DEF=$(TOP_ECO_START)/6_final.def ECO_OUT=$@)

# Patch
# The pads are boundaries of the patch, as the tiles are: its copy of the pads' Liberty
# leaves out their functions. The start netlist is the frozen one without what scan
# stitching added after synthesis, and with the tiles' new inputs tied low.
TOP_ECO_PATCH_VIEWS = --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	--liberty $(TOP_ECO_TILE_VIEWS)/score_tile_slow.lib --liberty $(TOP_ECO)/pads.lib \
	$(addprefix --lef ,$(TOP_ECO_KIT_LEFS) $(TOP_ECO_TILE_VIEWS)/score_tile.lef)

$(TOP_ECO)/pads.lib: $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
	mkdir -p $(@D)
	sed '/^ *function *:/d' $< > $@

$(TOP_ECO_STAMPS)/patch.sha256: $(TOP_ECO_START)/6_final.v $(TOP_ECO_NETLIST) $(TOP_ECO)/pads.lib FORCE
	$(call eco_stamp,$(TOP_ECO_START)/6_final.v $(TOP_ECO_NETLIST) $(TOP_ECO_CHANGED) $(TOP_ECO)/pads.lib \
	    $(TOP_ECO_TILE_VIEWS)/score_tile_slow.lib $(TOP_ECO_TILE_VIEWS)/score_tile.lef \
	    $(ECO_LAYOUT_DIR)/top_start_netlist.py $(ECO_LAYOUT_DIR)/cone_patch.py,$(ECO_SCAN_TWINS))

$(TOP_ECO)/patch.tcl: $(TOP_ECO_STAMPS)/patch.sha256
	python3 $(ECO_LAYOUT_DIR)/top_start_netlist.py --start $(TOP_ECO_START)/6_final.v --new $(TOP_ECO_NETLIST) \
	    --top truss_pos $(TOP_ECO_PATCH_VIEWS) --block score_tile --scan-cells 'scan_lockup_\d+_\d+' \
	    --scan-pin scan_in --out $(TOP_ECO)/start.v
	python3 $(ECO_LAYOUT_DIR)/cone_patch.py --start $(TOP_ECO)/start.v --new $(TOP_ECO_NETLIST) \
	    --top truss_pos $(TOP_ECO_PATCH_VIEWS) $(addprefix --scan-twin ,$(ECO_SCAN_TWINS)) \
	    --tie-high $(ECO_TIE_HIGH) --tie-low $(ECO_TIE_LOW) \
	    $(addprefix --changed ,$(TOP_ECO_CHANGED)) --patch $@ --report $(TOP_ECO)/patch.txt

# Netlist: the patch on the frozen top, and the gates it leaves unloaded
$(TOP_ECO_STAMPS)/netlist.sha256: $(TOP_ECO)/patch.tcl $(TOP_ECO_STAGES)/0_tiles.odb FORCE
	$(call eco_stamp,$(TOP_ECO)/patch.tcl $(TOP_ECO_STAGES)/0_tiles.odb $(ECO_ENGINE) \
	    $(ECO_LAYOUT_DIR)/top_netlist.tcl,$(TOP_ECO_SETTINGS))

$(TOP_ECO_STAGES)/1_netlist.odb: $(TOP_ECO_STAMPS)/netlist.sha256
	$(call eco_stage,top_netlist.tcl,$(TOP_ECO)/1_netlist.log,$(TOP_ECO_SETTINGS) \
	    ECO_IN=$(TOP_ECO_STAGES)/0_tiles.odb ECO_PATCH=$(TOP_ECO)/patch.tcl \
	    ECO_REMOVED=$(TOP_ECO)/removed_cells.txt ECO_OUT=$@)

# Placement, scan chains, clock leaves and the diodes at the new tile pins
$(TOP_ECO_STAMPS)/place.sha256: $(TOP_ECO_STAGES)/1_netlist.odb $(TOP_ECO_START)/scan_chains.txt FORCE
	$(call eco_stamp,$< $(TOP_ECO_START)/scan_chains.txt $(ECO_ENGINE) $(ECO_LAYOUT_DIR)/top_place.tcl,\
	    $(TOP_ECO_SETTINGS))

$(TOP_ECO_STAGES)/2_place.odb: $(TOP_ECO_STAMPS)/place.sha256
	$(call eco_stage,top_place.tcl,$(TOP_ECO)/2_place.log,$(TOP_ECO_SETTINGS) \
	    ECO_IN=$(TOP_ECO_STAGES)/1_netlist.odb ECO_FILLERS=$(TOP_ECO)/start_fillers.tsv \
	    ECO_START_CHAINS=$(TOP_ECO_START)/scan_chains.txt ECO_CHAIN_LENGTHS=$(TOP_ECO)/scan_chains.txt \
	    ECO_CLOCK_CELLS=$(TOP_ECO)/clock_cells.txt ECO_OUT=$@)

# Repair of the new logic, and the start fillers back
$(TOP_ECO_STAMPS)/repair.sha256: $(TOP_ECO_STAGES)/2_place.odb FORCE
	$(call eco_stamp,$< $(TOP_ECO)/start_fillers.tsv $(ECO_ENGINE) $(ECO_LAYOUT_DIR)/eco_repair.tcl \
	    $(truss_pos_SDC),$(TOP_ECO_SETTINGS))

$(TOP_ECO_STAGES)/3_repair.odb: $(TOP_ECO_STAMPS)/repair.sha256
	$(call eco_stage,eco_repair.tcl,$(TOP_ECO)/3_repair.log,$(TOP_ECO_SETTINGS) \
	    ECO_IN=$(TOP_ECO_STAGES)/2_place.odb ECO_FILLERS=$(TOP_ECO)/start_fillers.tsv \
	    ECO_REMOVED_FILLERS=$(TOP_ECO)/removed_fillers.txt ECO_OUT=$@)

# Routing and antennas
$(TOP_ECO_STAMPS)/route.sha256: $(TOP_ECO_STAGES)/3_repair.odb FORCE
	$(call eco_stamp,$< $(ECO_ENGINE) $(ECO_LAYOUT_DIR)/eco_route.tcl $(truss_pos_SDC),$(TOP_ECO_SETTINGS))

$(TOP_ECO_STAGES)/4_route.odb: $(TOP_ECO_STAMPS)/route.sha256
	$(call eco_stage,eco_route.tcl,$(TOP_ECO)/4_route.log,$(TOP_ECO_SETTINGS) \
	    ECO_IN=$(TOP_ECO_STAGES)/3_repair.odb ECO_ROUTE_FILLERS=$(TOP_ECO)/route_fillers.tsv \
	    ECO_REMOVED_FILLERS=$(TOP_ECO)/route_removed_fillers.txt ECO_DRC_REPORT=$(TOP_ECO)/4_route_drc.rpt \
	    ECO_OUT=$@ ECO_OUT_SDC=$(TOP_ECO_STAGES)/4_route.sdc)

# Final steps of the frozen flow on the changed tile's views: the final database, DEF,
# netlist and SPEF, then the flow's GDS with the changed tile merged in
TOP_ECO_FLOW = $(truss_pos_FLOW) WORK_HOME=$(TOP_ECO_WORK) TRUSS_POS_TILE_VIEWS=$(TOP_ECO_TILE_VIEWS) \
	TRUSS_POS_TILE_GDS=$(TOP_ECO_TILE_GDS)

$(TOP_ECO_STAMPS)/final.sha256: $(TOP_ECO_STAGES)/4_route.odb FORCE
	$(call eco_stamp,$< $(TOP_ECO_STAGES)/4_route.sdc $(truss_pos_CONFIG) $(TOP_ECO_TILE_GDS),)

$(TOP_ECO_RESULTS)/6_final.def $(TOP_ECO_RESULTS)/6_final.gds &: $(TOP_ECO_STAMPS)/final.sha256
	rm -rf $(TOP_ECO_RESULTS) && mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_ECO_STAGES)/4_route.odb $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_ECO_STAGES)/4_route.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_ECO_STAGES)/4_route.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO_FLOW) do-6_report > $(TOP_ECO)/6_report.log 2>&1 || { tail -30 $(TOP_ECO)/6_report.log; exit 1; }
	$(TOP_ECO_FLOW) do-gds > $(TOP_ECO)/6_gds.log 2>&1 || { tail -30 $(TOP_ECO)/6_gds.log; exit 1; }

# Parasitics of each corner, for hand-off. The kit's one calibrated set of extraction
# rules serves all three, as at the tile, so the files hold the same values under the
# corners' names. Its min, nom and max rules for another flow gave 2.1 to 2.7 times the
# capacitance on this layout and are not used.
TOP_ECO_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TOP_ECO_SPEF := $(foreach corner,$(TOP_ECO_CORNERS),$(TOP_ECO_RESULTS)/6_final_$(corner).spef)

$(TOP_ECO_RESULTS)/6_final_%.spef: $(TOP_ECO_RESULTS)/6_final.def
	env ECO_IN=$(TOP_ECO_RESULTS)/6_final.odb ECO_SPEF=$@ ECO_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules \
	    $(call pnr_script,$(ECO_LAYOUT_DIR)/eco_spef.tcl) > $(TOP_ECO)/spef_$*.log 2>&1 \
	    || { tail -20 $(TOP_ECO)/spef_$*.log; exit 1; }

# Chip GDS: seal ring and fill, by the frozen top's scripts
$(TOP_ECO_FINAL)/truss_pos_sealed.gds: $(TOP_ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	$(kit_klayout) $(KIT_SCRIPTS)/sealring.py -rd width=$(TRUSS_POS_DIE) -rd height=$(TRUSS_POS_DIE) \
	    -rd input=$< -rd output=$@ > $(@D)/sealring.log 2>&1 || (tail -20 $(@D)/sealring.log; exit 1)

$(TOP_ECO_FINAL)/truss_pos_core_fill.gds: $(TOP_ECO_FINAL)/truss_pos_sealed.gds $(TRUSS_POS_DIR)/fill_metal.py
	python3 $(TRUSS_POS_DIR)/fill_metal.py --area $(TRUSS_POS_CORE) --threads $(NUM_CORES) $< $@ \
	    > $(@D)/core_fill.log 2>&1 || (tail -20 $(@D)/core_fill.log; exit 1)
	cat $(@D)/core_fill.log

$(TOP_ECO_FINAL)/truss_pos_metal_fill.gds: $(TOP_ECO_FINAL)/truss_pos_core_fill.gds
	$(kit_klayout) $(KIT_SCRIPTS)/filler.py -rd output_file=$@ -rd no_activ $< \
	    > $(@D)/metal_fill.log 2>&1 || (tail -20 $(@D)/metal_fill.log; exit 1)

$(TOP_ECO_FINAL)/truss_pos.gds: $(TOP_ECO_FINAL)/truss_pos_metal_fill.gds $(TRUSS_POS_DIR)/fill_front_end.py
	python3 $(TRUSS_POS_DIR)/fill_front_end.py $< $@ > $(@D)/front_end_fill.log
	cat $(@D)/front_end_fill.log

# Cells that the frozen check is to pass over, for the sign-off configuration
$(TOP_ECO)/frozen_except.toml: $(TOP_ECO_RESULTS)/6_final.def $(ECO_LAYOUT_DIR)/frozen_except.py
	python3 $(ECO_LAYOUT_DIR)/frozen_except.py --removed $(TOP_ECO)/removed_cells.txt \
	    --patch $(TOP_ECO)/patch.tcl --clock-cells $(TOP_ECO)/clock_cells.txt --out $@

# Scan shift through the four chains of the changed chip, each as long as the top's
# scan stage and the tile's recorded
top_eco_chain_check = tile=$$(awk '$$1 == "scan_in:scan_out" { print $$2 }' $(TOP_ECO_TILE_CHAINS)); \
	for chain in 0 1 2 3; do \
	    traced=$$(sed -n "s/^scan_shift_sim: chain ev_data\[$$chain\] -> res_data\[$$chain\]: \([0-9]*\) flops$$/\1/p" \
	        $(TOP_ECO)/scan/shift.txt); \
	    top=$$(awk -v chain=$$chain '$$1 == chain { print $$2 }' $(1)); \
	    if test -n "$$traced" && test -n "$$top" && test -n "$$tile" && test "$$traced" = "$$((top + tile))"; then \
	        echo "chain $$chain: $$traced flops traced as recorded ($$top in the top and $$tile in the tile)"; \
	    else \
	        echo "chain $$chain: $$traced flops traced against $$top in the top and $$tile in the tile recorded"; exit 1; \
	    fi; \
	done

truss_pos_eco-scan: $(TOP_ECO_RESULTS)/6_final.def
	mkdir -p $(TOP_ECO)/scan
	$(call SCAN_RUN,$(TOP_ECO)/scan) --netlist $(TOP_ECO_RESULTS)/6_final.v --netlist $(TOP_ECO_TILE_NETLIST) \
	    --top truss_pos $(foreach chain,0 1 2 3,'--chain=ev_data[$(chain)]:res_data[$(chain)]') \
	    --testbench tests/scan_shift_tb.sv --testbench-top scan_shift_tb \
	    -- $(call simulate_cells,$(TOP_ECO)/scan/files.f,scan_shift_tb) > $(TOP_ECO)/scan/shift.txt 2>&1; \
	    status=$$?; cat $(TOP_ECO)/scan/shift.txt; test $$status = 0
	$(call top_eco_chain_check,$(TOP_ECO)/scan_chains.txt)

# Damage: the top's record of chain 0 one flop longer than the chain.
truss_pos_eco-scan-fails: truss_pos_eco-scan
	awk '$$1 == 0 { $$2 += 1 } { print }' $(TOP_ECO)/scan_chains.txt > $(TOP_ECO)/scan/chains_bad.txt
	@$(call must_fail,$(call top_eco_chain_check,$(TOP_ECO)/scan/chains_bad.txt),flops traced against)

# Insertion delay and skew per clock on the changed layouts, the tile's own tree first
TOP_ECO_CLOCK_LIBS = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(TOP_ECO_TILE_VIEWS)/score_tile_slow.lib

truss_pos_eco-clocks: CHECKS_BUILD := $(TOP_ECO)/checks
truss_pos_eco-clocks: $(TOP_ECO_RESULTS)/6_final.def
	$(call CLOCK_RUN,$(TILE_ECO_RESULTS),6_final,$(CLOCK_TILE_LIBS),clk,score_tile,) \
	    $(call CLOCK_QUIET,score_tile)
	$(call CLOCK_RUN,$(TOP_ECO_RESULTS),6_final,$(TOP_ECO_CLOCK_LIBS),clk ev_clk spi_sck res_clk,truss_pos,\
	    score_tile $(TOP_ECO)/checks/clocks/score_tile.tsv) $(call CLOCK_QUIET,truss_pos)

.PHONY: truss_pos_eco-layout truss_pos_eco-gds truss_pos_eco-scan truss_pos_eco-scan-fails truss_pos_eco-clocks
truss_pos_eco-layout: $(TOP_ECO_RESULTS)/6_final.def $(TOP_ECO_SPEF) $(TOP_ECO)/frozen_except.toml

truss_pos_eco-gds: truss_pos_eco-layout
	$(MAKE) $(TOP_ECO_FINAL)/truss_pos.gds

# The committed except list must be the one that this layout gives.
.PHONY: truss_pos_eco-except
truss_pos_eco-except: $(TOP_ECO)/frozen_except.toml
	{ sed -n '1,2p' $(PROJECT_ROOT)/signoff/truss_pos_eco.frozen.toml; tail -n +2 $<; } > $(TOP_ECO)/frozen_except.committed
	cmp -s $(TOP_ECO)/frozen_except.committed $(PROJECT_ROOT)/signoff/truss_pos_eco.frozen.toml || \
	    { echo "signoff/truss_pos_eco.frozen.toml differs from this layout's list: $(TOP_ECO)/frozen_except.committed"; exit 1; }
