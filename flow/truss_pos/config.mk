# Truss-POS chip top settings for the flow, by stage

TRUSS_POS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TRUSS_POS_ROOT := $(abspath $(TRUSS_POS_DIR)/../..)

export DESIGN_NAME = truss_pos
export DESIGN_NICKNAME = truss_pos
export PLATFORM = ihp-sg13g2

export SDC_FILE = $(TRUSS_POS_ROOT)/constraints/truss_pos.func.sdc
export TRUSS_POS_SDC = $(SDC_FILE)
# The constraints leave scan_en free and bound the crossings' hold for the layout flow,
# so that hold repair covers the shift paths.
export TRUSS_POS_LAYOUT = 1
export SKIP_REPORT_METRICS = 1

# Libraries and corners
# The tiles are hard macros with their abstract and a timing view a corner; the SRAMs are
# inside them.
PLATFORM_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2
TRUSS_POS_TILE_VIEWS ?= $(TRUSS_POS_ROOT)/build/score_tile/views
export ADDITIONAL_LEFS = $(TRUSS_POS_TILE_VIEWS)/score_tile.lef
export ADDITIONAL_LIBS = $(TRUSS_POS_TILE_VIEWS)/score_tile_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIBS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_LIBS)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(TRUSS_POS_TILE_VIEWS)/score_tile_slow.lib
export FAST_LIB_FILES = $(PLATFORM_LIBS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PLATFORM_LIBS)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(TRUSS_POS_TILE_VIEWS)/score_tile_fast.lib
# Pads are instantiated in the RTL; as free cells they would be taken for buffers.
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Floorplan
include $(TRUSS_POS_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(TRUSS_POS_DIR)/pad_ring.tcl
export MACRO_PLACEMENT_TCL = $(TRUSS_POS_DIR)/macro_placement.tcl
export MAKE_TRACKS = $(TRUSS_POS_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(TRUSS_POS_DIR)/routing_layers.tcl
export TAPCELL_TCL = $(TRUSS_POS_DIR)/rows.tcl
export PDN_TCL = $(TRUSS_POS_DIR)/pdn.tcl
# Scan flops replace the plain ones before the power grid is built.
export POST_FLOORPLAN_TCL = $(TRUSS_POS_DIR)/scan_swap.tcl
# The tile placement adds its own keep-outs.
export MACRO_PLACE_HALO = 0 0
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
# The pads drive and receive the ports, so no port gets a buffer of its own.
export DONT_BUFFER_PORTS = 1

# Placement
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(TRUSS_POS_DIR)/scan_stitch.tcl

# Clock tree
# The kit's fanout limit of 8 binds the tree's leaves too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TRUSS_POS_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TRUSS_POS_DIR)/routing_layers.tcl

# Finishing: fill cells only, because decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# The tiles' layout comes from their own routed GDS.
TRUSS_POS_TILE_GDS ?= $(TRUSS_POS_ROOT)/build/score_tile/orfs/results/ihp-sg13g2/score_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TRUSS_POS_TILE_GDS)
