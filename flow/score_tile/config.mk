# score_tile settings for the flow, by stage

SCORE_TILE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SCORE_TILE_ROOT := $(abspath $(SCORE_TILE_DIR)/../..)

export DESIGN_NAME = score_tile
export DESIGN_NICKNAME = score_tile
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(SCORE_TILE_ROOT)/rtl/truss_pkg.sv $(SCORE_TILE_ROOT)/rtl/truss_sram.sv \
	$(sort $(wildcard $(SCORE_TILE_ROOT)/rtl/tile_*.sv)) $(SCORE_TILE_ROOT)/rtl/score_tile.sv
export SDC_FILE = $(SCORE_TILE_ROOT)/constraints/score_tile.sdc
# The hook after the clock tree reads the constraints again, by this name
export SCORE_TILE_SDC = $(SDC_FILE)

# Libraries and corners
# The SRAM views are run-time copies from the tile's make rules: the kit's give A_DOUT a
# max_capacitance of 6.4e-14 pF, and repair put a buffer on every read data bit for it.
PLATFORM_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_LIBS := $(WORK_HOME)/liberty
export ADDITIONAL_LEFS = $(PLATFORM_LIBS)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_LIBS)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_LIBS)/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIBS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_LIBS)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_LIBS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SRAM_LIBS)/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_LIBS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(SRAM_LIBS)/$(SRAM)_typ_1p20V_25C.lib
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Floorplan
include $(SCORE_TILE_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(SCORE_TILE_DIR)/macro_placement.tcl
export MACRO_PLACE_HALO = $(SCORE_TILE_SIDE_HALO) $(SCORE_TILE_PIN_EDGE_HALO)
export POST_MACRO_PLACE_TCL = $(SCORE_TILE_DIR)/pin_placement.tcl
export MAKE_TRACKS = $(SCORE_TILE_DIR)/tracks.tcl
export FASTROUTE_TCL = $(SCORE_TILE_DIR)/routing_layers.tcl
export TAPCELL_TCL = $(SCORE_TILE_DIR)/rows.tcl
export PDN_TCL = $(SCORE_TILE_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(SCORE_TILE_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SCORE_TILE_DIR)/scan_stitch.tcl
export TNS_END_PERCENT = 100

# Clock tree: the tree and port budgets are set again after it
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SCORE_TILE_DIR)/post_cts.tcl
# The SRAMs need 0.1 ns of hold margin. Routed wires took about 0.06 ns off the repair's
# estimate on the SRAM address at the fast corner, so repair aims 0.05 ns higher.
export HOLD_SLACK_MARGIN = 0.15

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(SCORE_TILE_DIR)/routing_layers.tcl

# Finishing: fill cells only, because decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
