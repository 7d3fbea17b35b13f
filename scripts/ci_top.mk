# The chip top through its floorplan in CI, and the check of that floorplan

TOP_CI_BUILD := $(BUILD_DIR)/truss_pos_ci
TOP_CI_RESULTS := $(TOP_CI_BUILD)/orfs/results/$(PLATFORM)/truss_pos/base
TOP_CI_DEF := $(TOP_CI_RESULTS)/2_floorplan.odb.def

# The top's flow in a work folder of its own, so that CI never clears the top's full
# layout. The later WORK_HOME on the command line wins over the one in truss_pos_FLOW.
TOP_CI_FLOW = $(truss_pos_FLOW) WORK_HOME=$(TOP_CI_BUILD)/orfs \
	-o $(TOP_CI_RESULTS)/1_2_yosys.v -o $(TOP_CI_RESULTS)/1_2_yosys.sdc

# The layout stamp leaves out the tile's abstract, so a new one also starts afresh.
$(TOP_CI_RESULTS)/1_2_yosys.v: $(truss_pos_LAYOUT_STAMP) $(TRUSS_POS_TILE_VIEWS)/score_tile.lef
	rm -rf $(TOP_CI_BUILD)/orfs
	mkdir -p $(@D)
	cp $(truss_pos_NETLIST) $@
	cp $(truss_pos_SDC) $(@D)/1_2_yosys.sdc

# Pad ring, tile placement, rows and power grid, from the top's netlist and the tile's
# views that tile-ci-views writes
.PHONY: top-ci check-top-floorplan
top-ci: $(TRUSS_POS_GENERATED) $(TOP_CI_RESULTS)/1_2_yosys.v
	$(TOP_CI_FLOW) floorplan
	$(TOP_CI_FLOW) 2_floorplan.odb.def

# The database's own messages of reading the LEFs and the DEF are left out.
top_check = set -o pipefail; openroad -python -exit -no_splash scripts/check_top_floorplan.py --def $(1) \
	--config $(truss_pos_CONFIG) --interface doc/interface.rst --pads doc/integration.rst --plan doc/plan.rst \
	$(foreach lef,sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70,--lef $(PLATFORM_DIR)/lef/$(lef).lef) \
	--lef $(TRUSS_POS_TILE_VIEWS)/score_tile.lef 2>&1 | grep -v "^\[INFO\|ORD-0039"

# The check must also be seen to fail, on copies with two pads swapped, with the
# south-east tile unmirrored and with a port pin on TopMetal2.
check-top-floorplan: top-ci
	$(call top_check,$(TOP_CI_DEF))
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ { s/- u_pad_ev_clk\.u_cell /- SWAPPED /; s/- u_pad_ev_frame\.u_cell /- u_pad_ev_clk.u_cell /; s/- SWAPPED /- u_pad_ev_frame.u_cell / }' \
	    $(TOP_CI_DEF) > $(TOP_CI_BUILD)/swapped_pads.def
	@$(call must_fail,$(call top_check,$(TOP_CI_BUILD)/swapped_pads.def),west pad 7 is ev_frame)
	sed -E 's/^(    - u_tile1 \S+ \+ FIXED \( [0-9]+ [0-9]+ \)) FN/\1 N/' $(TOP_CI_DEF) > $(TOP_CI_BUILD)/unmirrored_tile.def
	@$(call must_fail,$(call top_check,$(TOP_CI_BUILD)/unmirrored_tile.def),u_tile1 (R0) has)
	awk '/^    - clk \+ NET clk / { port = 1 } port && /LAYER TopMetal1/ { sub(/TopMetal1/, "TopMetal2"); port = 0 } { print }' \
	    $(TOP_CI_DEF) > $(TOP_CI_BUILD)/clk_on_top_metal2.def
	@$(call must_fail,$(call top_check,$(TOP_CI_BUILD)/clk_on_top_metal2.def),port clk has a pin on TopMetal2)
