# Truss-POS chip top settings of the 120 MHz grade's low-power revision: the grade top's,
# on the revision's tiles, with every clock gate's test enable on scan_en

TRUSS_POS_120_LP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TRUSS_POS_120_LP_DIR)/../truss_pos_120/config.mk

# Tiles: the revision's, read where the grade's settings name the tiles' views and GDS
TRUSS_POS_TILE_VIEWS := $(WORK_HOME)/../../score_tile_120_lp/views
TRUSS_POS_TILE_GDS := $(WORK_HOME)/../../score_tile_120_lp/orfs/results/ihp-sg13g2/score_tile/base/6_final.gds

# Floorplan: scan flops, and every clock gate's test enable on scan_en
export POST_FLOORPLAN_TCL = $(TRUSS_POS_120_LP_DIR)/scan_swap.tcl

# Clock tree: leaves sized for power, then the grade's steps
export POST_CTS_TCL = $(TRUSS_POS_120_LP_DIR)/post_cts.tcl
