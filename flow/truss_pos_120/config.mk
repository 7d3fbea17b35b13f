# Truss-POS chip top settings of the 120 MHz grade: the top's own, with the grade's
# constraints and tiles

TRUSS_POS_120_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TRUSS_POS_TILE_VIEWS := $(WORK_HOME)/../../score_tile_120/views
TRUSS_POS_TILE_GDS := $(WORK_HOME)/../../score_tile_120/orfs/results/ihp-sg13g2/score_tile/base/6_final.gds
include $(TRUSS_POS_120_DIR)/../truss_pos/config.mk

# Constraints: the grade's clock and the top's functional constraints, joined into one
# file by the grade's make rules
export SDC_FILE = $(WORK_HOME)/../constraints.sdc
export TRUSS_POS_SDC = $(SDC_FILE)

# Clock tree: the res_clk pad driver is sized for the grade's result link first
export POST_CTS_TCL = $(TRUSS_POS_120_DIR)/post_cts.tcl

# Placement: spare cell clusters over the spine and the channel's arms after the scan chains
export POST_GLOBAL_PLACE_TCL = $(TRUSS_POS_120_DIR)/global_place.tcl
